# Hoverfly-CRI

Hoverfly-CRI is the copy request interleaver of a GPU streaming multiprocessor. It takes 2-D copy
descriptors from the SM's asynchronous copy unit, walks each one into 32-byte sector requests,
hashes every sector to one of 16 request channels toward the L2 crossbar, and issues the requests
under a credit count per channel, four sectors a cycle. It is built in the ASAP7 kit at 800 MHz as a
top level (`cri_top`) that holds the spine as flat logic and four placed instances of one hardened
partition (`cri_part`), with 18 SRAM macros. The specification is doc/plan.rst and the interface
doc/interface.rst.

![cri_top routed: the spine's cells by unit in the corridor, the two descriptor tables, the four partitions, the channels and the empty notch](runs/cri_top_route.png)

Both levels read SIGNOFF PASS on one layout, which ``make signoff`` built from a clean checkout of
1cd39f4 in an empty build area (runs/clean_signoff.rst): cri_part with 27 passed and cri_top with
28, levels included. In that run both layouts and the own checks passed and the two sign-off steps
failed only on items that a new layout moves: the recorded figures (``record``) and, at the top,
two pending rows under which nothing failed any more. Both levels were then run again on the same
layout with ``--record``, with those rows removed (891ee6a), and passed. Flat timing of that layout meets setup (+22.9 ps at SS) but
not hold: -9.1 ps at FF at ``u_part_se``'s configuration inputs and -0.2 ps at its credits, which the
top's hold repair did not see on views that left out the partition's derates. The partition
views that the top was timed with predate the views' re-measured input arcs (2a0001c), so the next
``make signoff`` rebuilds the views and the top's last stages; release 1.0 waits for that run.
signoff/pending lists the one miss that stays (the bench's open run). The RTL is frozen at d3a516c.

![cri_part routed: cells by channel slice and unit, the four queue macros and the pins](runs/cri_part_route.png)

## Targets and results

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| sector rate, even hashing | at least 3.96 a cycle | 3.996 | sign-off bench, b5110c9 |
| one channel with credit | at least 0.99 a cycle | 1.000 | sign-off bench, b5110c9 |
| one channel, two descriptors alone on it | at least 0.99 a cycle | 1.000 | sign-off bench, b5110c9 |
| credit to request | at most 6 cycles | 4 | sign-off bench, b5110c9 |
| lane fill, 2- and 3-sector rows at stride 17 | at least 3.96 a cycle | 3.986 | sign-off bench, b5110c9 |
| coverage, lines and branches | 90% each | top 100% and 98.3%, partition 100% and 100% | doc/verification.rst, 3cc9d73 with the bench change of aa718f2 |
| mutants caught | 85% of 30, 70% of 20 in control | partition 30 of 30 and 20 of 20; top 29 of 30 and 20 of 20 | sign-off's mutation check, 74a1d77 |
| core clock, partition | 1.25 ns at SS with OCV | routed: setup +97.5 ps at SS, hold +2.7 ps at FF; SIGNOFF PASS | partition sign-off (--record), runs/clean_signoff.rst, make signoff at 1cd39f4 |
| core clock, top | as above | routed: setup +22.9 ps at SS, hold +8.0 ps at FF; SIGNOFF PASS | top sign-off (--record), runs/clean_signoff.rst, make signoff at 1cd39f4 |
| slew, clock slew, port skew, top | 0.32 ns; 60 ps at TT; 62.5 ps | worst 0.3187 ns at SS, 0 pins over; 42.5 ps; 33.7 ps at SS | top sign-off, runs/clean_signoff.rst, 1cd39f4 |
| partition utilisation with macros | 52% | 52.3% routed, die 6,882 um2 (goal at most 7,200) | make check-floorplan-part-final in make signoff, 1cd39f4 |
| SLVT share of cells | at most 32% | partition 16.4% routed (2,689 of 16,405), top 15.4% (8,107 of 52,600) | make check-slvt-part and check-slvt-top in make signoff, 1cd39f4 |
| partition cells | about 20,000 | 16,405 placed (13,114 synthesised) | partition sign-off, make signoff at 1cd39f4 |
| spine cells | about 14,000 (ceiling 42,000 synthesised) | 43,639 synthesised with the descriptor macros | runs/top_first_route.rst, 15da23e |
| static IR drop, partition | 1.0% | 0.70% | partition sign-off, make signoff at 1cd39f4 |
| static IR drop, top | 2.0% | 1.20% on the workload, each bump a 16 um pad | top sign-off, make signoff at 1cd39f4 |
| top channels | at most 12 um | 9.936 um widest | make cri_top-check-floorplan in make signoff, 1cd39f4 |

The partition is smaller and the spine larger than the customer's estimates, with NSLOTS at its
planned 32. The spine holds the sector generator, whose lane fill and production capacity (needed
for the throughput targets) set its size, so the spine corridor is 63.72 um tall instead of the first
cut's 30 um. The north and south channels are 4 um wide for the port buffers (doc/plan.rst,
Floorplan). The partition's outline, 108.000 x 63.720 um, is the one
that 52% with macros gives the routed block of the first full pass less the hold buffers of a misread
port budget, and the top's die is 230.256 x 203.040 um on it.

## Status

Closed: specification and interface; reference model and its tests; Murphi models of the slot life
cycle and the pick pipeline; full RTL at NSLOTS = 32 with all 18 macros, frozen at d3a516c; the
self-checking bench (twelve runs passing, and an open run, below; mutants and coverage in CI); both
levels from RTL to GDS by ``make signoff`` from a clean checkout (1cd39f4, runs/clean_signoff.rst),
each SIGNOFF PASS on that layout: the partition on the 52% outline with its final port budgets, its
ECO round in the detailed routing session and a hold ECO by threshold voltage; the top with its
clock trunks buffered and long or slow leaves split at the clock tree stage, global routing's slew
margin at 40%, and setup, slew and hold ECOs by threshold voltage on the extracted route (runs/
top_slew_clock.rst); flat timing of the four instances in both modes, and the final port budgets
from it (Port budgets); the timing of the top on the partition's views against flat timing
(``make abstract-timing``); ``make handoff`` and its manifest; the integration notes; the
project's own checks, each seen to fail on a bad input (the four-state reset check, the scan flush
through every chain, the SLVT share, both floorplan checks, the targets check, the abstract
comparison). CI (.ci/run) runs the bench, coverage and mutants through sign-off, the partition
through global placement with its early sign-off and floorplan check, the top's early sign-off and
the own checks. It passed in 2,101 s on c5e597d.

Open, in the order of the next work:

- ``make signoff`` again from a clean checkout on the current flow: the partition's views now
  carry input arcs measured with the block's derates (2a0001c), which the signed layout's views
  did not, so the top's hold ECO sees the flat miss at the configuration inputs; the credits
  (-0.2 ps flat, +14.3 ps on the new views) need the rest of the views' gap closed or a hold
  margin at the top's partition inputs. Then ``signoff run --release`` at both levels, ``make
  handoff`` on that layout, and release 1.0.
- The views still read up to 16.7 ps more hold slack than flat at the credit inputs, 10.2 ps of
  it the flat run's port budget reference and the rest the partition clock pin's slew, which the
  views take as 0 (runs/top_slew_clock.rst). Until that is closed, the flat run is the check of
  hold at the partition inputs.
- The ECO round's second route is not incremental: on the partition it met 14,682 violations in
  its first pass and took 17 passes; the top has no ECO route for that reason, and mends setup,
  slew and hold by threshold voltage alone.
- The bench's ``apb_reset_drain`` run fails on the frozen RTL: an APB reset during a mask
  commit's drain drops the commit, where the specification has the copy in flight complete first
  (doc/verification.rst, Open failures). ``make sim`` runs it as an open run.
- The floorplan keeps a hold buffer room beside each queue macro that no hold buffer uses now.

## Use

| command | what it does |
| --- | --- |
| `make sim` | every bench run in Verilator (`make sim-workload` for one), and the open run `sim-open-apb_reset_drain`, which must fail with its listed check |
| `make model` | the Murphi models (needs Debian's rumur; outside CI) |
| `make cri_part-final` | the partition from RTL to its routed database and GDS in build/cri_part |
| `make cri_part-droute` | the partition's detailed route and, in the same session, its ECO round (8_droute and 8_eco) |
| `make cri_part-hold` | the hold ECO by threshold voltage on the extracted ECO route (8_hold), which the final stage reads |
| `make cri_part-views` | the routed partition's LEF and Liberty, one session a corner |
| `make cri_part-ci` | the partition through global placement, its floorplan check (placed utilisation grown by the measured 10.7%) and early sign-off |
| `make cri_part-budget` | the port budget table with the latest flat slacks, in build/budget (the committed budgets are final) |
| `make cri_top-groute` | the top from RTL to global routing in build/cri_top, on the partition's early views |
| `make cri_top-hold` | the top's setup and hold ECOs by threshold voltage on its extracted route (8_setup, 8_hold) |
| `make cri_top-final` | the top to its routed database and GDS, timed on the routed partition's views |
| `make signoff` | both levels to GDS, both sign-offs and the own checks, with a list of failures; the partition's route and sign-off run beside the top's build |
| `make handoff` | the hand-off set in build/handoff (GDS, LEF, Liberty per corner, netlists, SPEF, SDC by mode, the budget table) with its manifest, copied from the routed levels that `make signoff` built; `HANDOFF_FROM` and `HANDOFF_DIR` move the source and the set |
| `signoff run signoff/cri_part.toml` | the partition's sign-off |
| `make ci-function` | sign-off of lock, design, bench, mutants and coverage |
| `make coverage` | line and branch coverage of both levels |
| `make reset-x` | four-state simulation of cri_top through reset in Icarus |
| `make scan-flush-part`, `make scan-flush-top` | patterns shifted through every scan chain of each level |
| `make check-slvt-part`, `make cri_top-check-floorplan`, `make check-targets` | own checks |
| `make flat-timing` | the top flat with its four partitions in sta, SS and FF, both modes |
| `make abstract-timing` | the top on the routed partition's views with the flat run's port groups, and each group's slack against the flat run's (`make test-abstract-timing`: swapped inputs fail) |
| `bash .ci/run` | the CI test command |

The tools are the installed OpenROAD, Yosys (with read_slang), Verilator, KLayout and the sign-off
command `signoff`, which judges every level; the ASAP7 platform of OpenROAD-flow-scripts is read
where it lies ($FLOW_HOME). build/ holds every generated file.
