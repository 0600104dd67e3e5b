# Hoverfly-CRI

Hoverfly-CRI is the copy request interleaver of a GPU streaming multiprocessor. It takes 2-D copy
descriptors from the SM's asynchronous copy unit, walks each one into 32-byte sector requests,
hashes every sector to one of 16 request channels toward the L2 crossbar, and issues the requests
under a credit count per channel, four sectors a cycle. It is built in the ASAP7 kit at 800 MHz as a
top level (`cri_top`) that holds the spine as flat logic and four placed instances of one hardened
partition (`cri_part`), with 18 SRAM macros. The specification is doc/plan.rst and the interface
doc/interface.rst.

![cri_top routed: the spine's cells by unit in the corridor, the two descriptor tables, the four partitions, the channels and the empty notch](runs/cri_top_route.png)

The RTL is that of f9ece39: the RTL frozen at d3a516c with four mends to the configuration copy,
the retire pick and the partition slices of ``cri_top`` (runs/rtl_mends.rst). Only the spine and
``cri_top`` changed. On f9ece39 the partition rebuilt to the same layout as before and reads SIGNOFF
PASS (29 passed, 2026-12-25). The top of f9ece39 is laid out with the flow of af82bda (the top's hold
repair with the kit's delay cells, its clock tree and global routing on the routed partition's
views, and a full global route when the incremental one detours nets; runs/top_hold_cells.rst):
routed clean in eight passes, it reads SIGNOFF OPEN (28 passed, levels included, with --record):
setup +8.33 ps at SS and hold +4.62 ps at FF in both modes, but 14 pins over the slew limit at SS
and 7 at TT on three nets, listed in signoff/pending. ``make check-flat`` fails its flat run on hold
at FF: -11.0 ps at the top's input ports, -10.8 ps from two partitions' ``credit_error`` outputs,
and -43.4 ps from ``scan_en`` to clock gates in shift mode. Release 1.0 is not made: it needs a
layout where both levels pass and the flat check passes. The top's picture is of this layout; the
partition's is of 1cd39f4's, which is the same partition layout as f9ece39's.

Before the mends, both levels last read SIGNOFF PASS together on the layout that ``make signoff``
built from a clean checkout of 1cd39f4 (runs/clean_signoff.rst; cri_part 27 passed, cri_top 28,
levels included), but flat timing of that layout missed hold at ``u_part_se``'s inputs (-9.1 ps).
``make signoff`` from a clean checkout of d430420 (runs/release_attempt.rst) left the top OPEN on
hold -3.0 ps at the partition inputs and 32 slew pins; the top's hold at the partition inputs was
lost between global routing on the partition's early views and timing on its routed views, which
the flow of 7defa7a mends.

![cri_part routed: cells by channel slice and unit, the four queue macros and the pins](runs/cri_part_route.png)

## Targets and results

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| sector rate, even hashing | at least 3.96 a cycle | 3.996 | sign-off bench, b5110c9 |
| one channel with credit | at least 0.99 a cycle | 1.000 | sign-off bench, b5110c9 |
| one channel, two descriptors alone on it | at least 0.99 a cycle | 1.000 | sign-off bench, b5110c9 |
| credit to request | at most 6 cycles | 4 | sign-off bench, b5110c9 |
| lane fill, 2- and 3-sector rows at stride 17 | at least 3.96 a cycle | 3.986 | sign-off bench, b5110c9 |
| descriptor slots from 16 to 32 at the same rate | the rates above at 16 slots | sector 3.998, lane fill 3.966, channel 1.000, two descriptors 1.000, credit to request 4 | make sim-nslots16, doc/verification.rst (Slot count), f9ece39 |
| retire after a slot's last request | at most NSLOTS + 1 cycles (interface, Descriptors and retire) | 28 of 33 at 32 slots, 17 of 17 at 16 (test=retire_rotation) | make sim and make sim-nslots16, f9ece39 |
| coverage, lines and branches | 90% each | top 100% and 98.3%, partition 100% and 100% | doc/verification.rst, 3cc9d73 with the bench change of aa718f2 |
| mutants caught | 85% of 30, 70% of 20 in control | partition 30 of 30 and 20 of 20; top 29 of 30 and 20 of 20 | sign-off's mutation check, 74a1d77 |
| core clock, partition | 1.25 ns at SS with OCV | routed: setup +97.5 ps at SS, hold +2.7 ps at FF; SIGNOFF PASS | partition sign-off (--record), runs/clean_signoff.rst, make signoff at 1cd39f4 |
| core clock, top | as above | routed: setup +22.9 ps at SS, hold +8.0 ps at FF; SIGNOFF PASS | top sign-off (--record), runs/clean_signoff.rst, make signoff at 1cd39f4 |
| slew, clock slew, port skew, top | 0.32 ns; 60 ps at TT; 62.5 ps | worst 0.3187 ns at SS, 0 pins over; 42.5 ps; 33.7 ps at SS | top sign-off, runs/clean_signoff.rst, 1cd39f4 |
| core clock, top, flow of d430420 | as above | routed: setup +7.0 ps at SS, hold -3.0 ps at FF on 2 endpoints; not signed off | top sign-off, runs/release_attempt.rst, make signoff at d430420 |
| slew, clock slew, port skew, top, flow of d430420 | as above | 32 pins over at SS, worst 0.4523 ns; 47.1 ps; 42.1 ps at SS | top sign-off, runs/release_attempt.rst, d430420 |
| core clock, top, RTL of f9ece39 | 1.25 ns at SS with OCV | routed: setup +8.33 ps at SS, hold +4.62 ps at FF, both modes; SIGNOFF OPEN on slew | top sign-off (--record), runs/top_hold_cells.rst, f9ece39 built by af82bda |
| slew, clock slew, port skew, top, RTL of f9ece39 | 0.32 ns; 60 ps at TT; 62.5 ps | 14 pins over at SS (worst 0.3986 ns), 7 at TT; 49.4 ps; 56.6 ps at SS | top sign-off, runs/top_hold_cells.rst, f9ece39 built by af82bda |
| static IR drop and power, top, RTL of f9ece39 | 2.0% | VDD 1.03%, VSS 1.20%; 116.5 mW on the workload at TT | top sign-off, runs/top_hold_cells.rst, f9ece39 built by af82bda |
| flat timing, both levels' SPEF | setup and hold met at SS and FF, both modes | 1cd39f4: setup +22.9 ps, hold -9.1 ps; d430420: setup +4.3 ps, hold -2.6 ps (the top's input ports; every partition port group met); f9ece39 by af82bda: setup +8.3 ps, hold -11.0 ps functional and -43.4 ps shift at FF | make flat-timing and make check-flat, runs/top_hold_cells.rst |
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
cycle and the pick pipeline; full RTL at NSLOTS = 32 with all 18 macros (f9ece39); the
self-checking bench (fifteen runs passing, at 32 and at 16 slots; mutants and coverage in CI); both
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
comparison, the flat check). CI (.ci/run) runs the bench, coverage and mutants through sign-off, the partition
through global placement with its early sign-off and floorplan check, the top's early sign-off and
the own checks. It passed (14 steps) in about 21 minutes on a clean clone of ffae5cc with an empty
HOME, run on this machine on 2026-12-25.

Open, in the order of the next work:

- The top's slew on f9ece39's layout: 14 pins over 0.32 ns at SS and 7 at TT, on the one net that
  global routing left detoured (``_05431_``) and on two placement buffers' nets whose loads stand
  up to 91 um away (rows ``cri_top:electrical:slew/*/SS`` and ``slew/*/TT``). They need buffering
  before the route, or a top ECO that routes.
- Flat hold on f9ece39's layout (row ``flat``): at the top's input ports (-11.0 ps; the port
  budgets' reference is 29.7 ps earlier flat than at the top alone at FF, so the flow's hold
  repair needs that margin at the input ports' endpoints), from two partitions' ``credit_error``
  outputs into the steer (-10.8 ps) and one issue event (-0.5 ps), and from ``scan_en`` to clock
  gates in shift mode (-43.4 ps), which the flow leaves to the tester.
- ``make signoff`` has not been run from a clean checkout with the flow of af82bda; the figures
  above come from the stages rebuilt in place (runs/top_hold_cells.rst).
- The guard against detoured nets counts on a fixed reach (40 um) and count (ten nets), chosen
  from one route; it left one detoured net, which carries three of the slew pins.
- The ECO round's second route is not incremental: on the partition it met 14,682 violations in
  its first pass and took 17 passes, the same in both clean runs; the top has no ECO route for
  that reason, and mends setup, slew and hold by threshold voltage alone.
- Release 1.0: ``make signoff`` passing every step from a clean checkout, then ``signoff run
  --release`` at both levels and ``make handoff`` on that layout. ``--release`` was tried on the
  partition of 1cd39f4's layout and passed (28 passed); it was not tried on the top.
- The floorplan keeps a hold buffer room beside each queue macro that no hold buffer uses now.

## Use

| command | what it does |
| --- | --- |
| `make sim` | every bench run in Verilator (`make sim-workload` for one) |
| `make sim-nslots16` | every bench run again on a build with 16 slots |
| `make model` | the Murphi models (needs Debian's rumur; outside CI) |
| `make cri_part-final` | the partition from RTL to its routed database and GDS in build/cri_part |
| `make cri_part-droute` | the partition's detailed route and, in the same session, its ECO round (8_droute and 8_eco) |
| `make cri_part-hold` | the hold ECO by threshold voltage on the extracted ECO route (8_hold), which the final stage reads |
| `make cri_part-views` | the routed partition's LEF and Liberty, one session a corner |
| `make cri_part-ci` | the partition through global placement, its floorplan check (placed utilisation grown by the measured 10.7%) and early sign-off |
| `make cri_part-budget` | the port budget table with the latest flat slacks, in build/budget (the committed budgets are final) |
| `make cri_top-groute` | the top from RTL to global routing in build/cri_top: placed on the partition's early views, its clock tree and repairs on the routed partition's views (which it builds) |
| `make cri_top-hold` | the top's setup and hold ECOs by threshold voltage on its extracted route (8_setup, 8_hold) |
| `make cri_top-final` | the top to its routed database and GDS, timed on the routed partition's views |
| `make signoff` | both levels to GDS, both sign-offs and the own checks, with a list of failures; the partition's route runs beside the top's placement, and its sign-off beside the top's route |
| `make handoff` | the hand-off set in build/handoff (GDS, LEF, Liberty per corner, netlists, SPEF, SDC by mode, the budget table) with its manifest, copied from the routed levels that `make signoff` built; `HANDOFF_FROM` and `HANDOFF_DIR` move the source and the set |
| `signoff run signoff/cri_part.toml` | the partition's sign-off |
| `make ci-function` | sign-off of lock, design, bench, mutants and coverage |
| `make coverage` | line and branch coverage of both levels |
| `make reset-x` | four-state simulation of cri_top through reset in Icarus |
| `make scan-flush-part`, `make scan-flush-top` | patterns shifted through every scan chain of each level |
| `make check-slvt-part`, `make cri_top-check-floorplan`, `make check-targets` | own checks |
| `make flat-timing` | the top flat with its four partitions in sta, SS and FF, both modes |
| `make check-flat` | judges the flat run: setup and hold met in every session, port group and partition (`make test-check-flat`: eleven bad variants fail) |
| `make abstract-timing` | the top on the routed partition's views with the flat run's port groups, and each group's slack against the flat run's (`make test-abstract-timing`: swapped inputs fail) |
| `bash .ci/run` | the CI test command |

The tools are the installed OpenROAD, Yosys (with read_slang), Verilator, KLayout and the sign-off
command `signoff`, which judges every level; the ASAP7 platform of OpenROAD-flow-scripts is read
where it lies ($FLOW_HOME). build/ holds every generated file.
