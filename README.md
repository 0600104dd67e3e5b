# Hoverfly-CRI

Hoverfly-CRI is the copy request interleaver of a GPU streaming multiprocessor. It takes 2-D copy
descriptors from the SM's asynchronous copy unit, walks each one into 32-byte sector requests,
hashes every sector to one of 16 request channels toward the L2 crossbar, and issues the requests
under a credit count per channel, four sectors a cycle. It is built in the ASAP7 kit at 800 MHz as a
top level (`cri_top`) that holds the spine as flat logic and four placed instances of one hardened
partition (`cri_part`), with 18 SRAM macros. The specification is doc/plan.rst and the interface
doc/interface.rst.

![cri_top routed: the spine's cells by unit in the corridor, the two descriptor tables, the four partitions, the channels and the empty notch](runs/cri_top_route.png)

The RTL is that of af9a171: the RTL frozen at d3a516c with four mends to the configuration copy,
the retire pick and the partition slices of ``cri_top`` (f9ece39, runs/rtl_mends.rst), a fifth to
the configuration copy, which loads no copy whose request was raised before the core's reset ended
(9fbd694, runs/power_up_copy.rst), and a sixth, by which a core reset alone no longer reads as a
mask commit pending in ``CFG_STATUS[1]`` (af9a171, runs/status_core_reset.rst). Only the spine and
``cri_top`` changed, so the partition's layout is the one it has had since 1cd39f4. On the RTL of
af9a171 both levels read SIGNOFF PASS: the partition with 28 passed and the top, laid out with the
flow of d8eaee3, with 29 passed (both recorded in runs/signoff.csv), and ``make check-flat`` passes
on the two routed levels together (run record runs/top_config_mends.rst). signoff/pending is
empty. The figures below are of that layout, run at commit d8eaee3 with the RTL of af9a171, unless
a row says otherwise. Release 1.0 is not made: ``make signoff`` has not been run from a clean
checkout with this flow.

![cri_part routed: cells by channel slice and unit, the four queue macros and the pins](runs/cri_part_route.png)

## Targets and results

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| sector rate, even hashing | at least 3.96 a cycle | 3.998 | both sign-off benches, af9a171 |
| one channel with credit | at least 0.99 a cycle | 1.000 | both sign-off benches, af9a171 |
| one channel, two descriptors alone on it | at least 0.99 a cycle | 1.000 | both sign-off benches, af9a171 |
| credit to request | at most 6 cycles | 4 | both sign-off benches, af9a171 |
| lane fill, 2- and 3-sector rows at stride 17 | at least 3.96 a cycle | 3.991 | both sign-off benches, af9a171 |
| descriptor slots from 16 to 32 at the same rate | the rates above at 16 slots | sector 3.998, lane fill 3.986, channel 1.000, two descriptors 1.000, credit to request 4 | make sim-nslots16, doc/verification.rst (Slot count), af9a171 |
| retire after a slot's last request | at most NSLOTS + 1 cycles (interface, Descriptors and retire) | 27 of 33 at 32 slots, 17 of 17 at 16 (test=retire_rotation) | make sim and make sim-nslots16, af9a171 |
| intake after a core reset | at most 41 cycles after edge r + 4 (interface, Descriptors and retire) | 28 (test=core_reset, seed 1); 29 over seeds 1 to 30 on 9fbd694, whose core side af9a171 keeps | make sim, runs/power_up_copy.rst, af9a171 |
| coverage, lines and branches | 90% each | partition 100% (55 of 55) and 100% (8 of 8); top 100% (732 of 732) and 98.4% (240 of 244) | both sign-offs, af9a171 |
| mutants caught | 85% of 30, 70% of 20 in control | partition 30 of 30 and 20 of 20; top 29 of 30 and 20 of 20 | both sign-offs, af9a171 |
| core clock, partition | 1.25 ns at SS with OCV | routed: setup +97.5 ps at SS, hold +2.7 ps at FF; SIGNOFF PASS | partition sign-off (--record), af9a171 |
| slew, clock slew, port skew, partition | 0.32 ns; 60 ps at TT; 62.5 ps | worst 0.3129 ns at SS, 0 pins over; 17.1 ps; 45.2 ps at SS | partition sign-off, af9a171 |
| static IR drop and power, partition | 1.0% | VDD 0.65%, VSS 0.70%; 24.4 mW on the workload at TT | partition sign-off, af9a171 |
| core clock, top | 1.25 ns at SS with OCV | routed: setup +19.8 ps at SS, hold +0.8 ps at FF, both modes; SIGNOFF PASS | top sign-off (--record), runs/top_config_mends.rst, af9a171 built by d8eaee3 |
| slew, clock slew, port skew, top | 0.32 ns; 60 ps at TT; 62.5 ps | worst 0.2833 ns at SS, 0 pins over; 47.1 ps; 39.6 ps at SS | top sign-off, af9a171 built by d8eaee3 |
| static IR drop and power, top | 2.0% | VDD 1.04%, VSS 1.20%; 116.5 mW on the workload at TT | top sign-off, af9a171 built by d8eaee3 |
| SLVT share of cells, top | at most 32% | 15.0% (7,663 of 51,151) | make check-slvt-top on 9_final, af9a171 built by d8eaee3 |
| flat timing, both levels' SPEF | setup and hold met at SS and FF, both modes | setup +19.8 ps; hold +0.8 ps at FF in both modes, +5.7 ps at SS; every partition port group and partition met | make flat-timing and make check-flat (FLAT PASS), af9a171 built by d8eaee3 |
| partition utilisation with macros | 52% | 52.3% routed, die 6,882 um2 (goal at most 7,200) | partition sign-off, af9a171 (the layout of 1cd39f4) |
| partition cells | about 20,000 | 16,405 placed (13,114 synthesised) | partition sign-off, af9a171 |
| spine cells | about 14,000 (ceiling 42,000 synthesised) | 45,158 synthesised with the descriptor macros (40,982 cells without buffers and ties) | top sign-off, af9a171 built by d8eaee3 |
| top channels | at most 12 um | 9.936 um widest | make cri_top-check-floorplan, af9a171 built by d8eaee3 |

The partition is smaller and the spine larger than the customer's estimates, with NSLOTS at its
planned 32. The spine holds the sector generator, whose lane fill and production capacity (needed
for the throughput targets) set its size, so the spine corridor is 63.72 um tall instead of the first
cut's 30 um. The north and south channels are 4 um wide for the port buffers (doc/plan.rst,
Floorplan). The partition's outline, 108.000 x 63.720 um, is the one
that 52% with macros gives the routed block of the first full pass less the hold buffers of a misread
port budget, and the top's die is 230.256 x 204.660 um on it.

## Status

Closed: specification and interface; reference model and its tests; Murphi models of the slot life
cycle and the pick pipeline; full RTL at NSLOTS = 32 with all 18 macros and the six mends
(af9a171); the self-checking bench (seventeen runs passing, at 32 and at 16 slots; mutants and
coverage in CI and sign-off); both levels' layouts, each reading SIGNOFF PASS on af9a171, and the
flat run of the two, which passes ``make check-flat``; ``make handoff`` and its manifest; the
integration notes; the project's own checks, each seen to fail on a bad input (the four-state reset
check in both release orders, the scan flush through every chain, the SLVT share, both floorplan
checks, the targets check, the abstract comparison, the flat check). On the routed top of af9a171
(d8eaee3) the scan flush through every chain, the SLVT share and the top's floorplan check pass,
each with its bad-input test. CI (.ci/run) runs the bench, coverage and mutants through sign-off,
the partition through global placement with its early sign-off and floorplan check, the top's
early sign-off and the own checks. It passed (14 steps) on a clean clone of d8eaee3 with an empty
HOME, run on this machine on 2026-12-26 at low priority beside a route (about 42 minutes).

Open, in the order of the next work:

- Release 1.0: ``make signoff`` passing every step from a clean checkout with the flow of d8eaee3,
  then ``signoff run --release`` at both levels and ``make handoff`` on that layout. ``make
  signoff`` from a clean checkout was last run on 1cd39f4.
- Hold at the top has little to spare: +0.8 ps at FF in both modes at its own sign-off and in the
  flat run, on a path inside the sector generator.
- One mutant survives at the top: ``free[0]`` inverted in the sector generator's choice of an idle
  context pair (doc/verification.rst, Runs); no test yet tells the two choices apart.
- The top's clock tree now hangs its late west branches higher (flow/cri_top/clock.tcl), which
  puts the east leaves under the two level-1 buffers up to 66 ps after the clk registers' mean at
  SS on the tree's estimate; the flow's timing repairs absorb it, and no port register sits there.
- The ECO round's second route is not incremental: on the partition it met 14,682 violations in
  its first pass and took 17 passes; the top has no ECO route for that reason, and mends setup,
  slew and hold by threshold voltage alone.
- ``CFG_STATUS[1]`` when a core reset begins while a commit is still outstanding is stated in the
  interface specification but not checked by the bench, which cannot place the reset inside a
  handshake from the ports.
- The floorplan keeps a hold buffer room beside each queue macro that no hold buffer uses now.
- Scripts that the current layout does not need stay in the tree outside the flow and CI:
  flow/cri_top/eco.tcl, the top's ECO edit of the descriptor tables' clock pins, which ran on the
  routed top of ab4fa99 (runs/top_eco.rst) and moves no pin on a database of that commit or later.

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
| `make cri_top-droute` | the top's detailed route (flow/cri_top/droute.tcl), which also writes the router's markers every fourth pass |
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
