# Hoverfly-CRI

Hoverfly-CRI is the copy request interleaver of a GPU streaming multiprocessor. It takes 2-D copy
descriptors from the SM's asynchronous copy unit, walks each one into 32-byte sector requests,
hashes every sector to one of 16 request channels toward the L2 crossbar, and issues the requests
under a credit count per channel, four sectors a cycle. It is built in the ASAP7 kit at 800 MHz as a
top level (`cri_top`) that holds the spine as flat logic and four placed instances of one hardened
partition (`cri_part`), with 18 SRAM macros. The specification is doc/plan.rst and the interface
doc/interface.rst.

![cri_part routed: every row filled, the four queue macros and the M5 and M6 straps](runs/cri_part_route.png)

The design is not signed off. Both levels have been routed to GDS and have a full sign-off verdict in
both modes. The partition reads SIGNOFF OPEN with 25 checks passing: its final stage now reads the
ECO that routes the whole block again along its old guides, which left one hold miss (-3.7 ps at
FF, from 130) and 119 slew misses (runs/part_eco.rst, fourth run). ``make signoff`` ran from an
empty build area (runs/clean_rebuild.rst): the partition rebuilt to its sign-off, but the top, on
the clock tree fix of 3b793da (descriptor tables on the ungated register tree), did not get past
global routing in good shape: its first route congested at table A's edge, and once that was
cleared (half of M2 kept) the setup repair's changes came back 256 ps worse after the route update,
through hold-buffer chains at the west-edge inputs detouring round table A. With each table clocked
two buffer stages early from its own clock buffer (ab4fa99), global routing passed with setup
0.0 ps; its detailed route had not ended at this commit. The top's layout,
sign-off and flat timing figures below are therefore still those of the 923bf40 layout, on which
the descriptor tables ran on a walker's gated clock; signoff/pending lists every miss with its
figure. The RTL is frozen at d3a516c. The figures below come from the commits named in each row;
runs/runs.rst lists every run.

![cri_top routed: the four partitions (orange), the spine's cells in the corridor with the two descriptor tables, the empty notch, and the M8 and M9 mesh](runs/cri_top_route.png)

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
| core clock, partition | 1.25 ns at SS with OCV | setup +51.2 ps routed; hold -3.7 ps at FF, one endpoint (open) | partition sign-off, runs/part_eco.rst, b20fd14 |
| core clock, top | as above | routed: setup -51.1 ps at SS, hold -44.4 ps at FF (open) | top sign-off and runs/top_first_route.rst, layout of 923bf40's flow |
| partition utilisation with macros | 52% | 56.3% routed after the ECO (51.1% placed); the floorplan check fails on it | partition sign-off and make check-floorplan-part-final, b20fd14 |
| SLVT share of cells | at most 32% | partition 16.2% routed (2,692 of 16,626), top 15.7% routed (8,027 of 51,164) | make check-slvt-part, b20fd14; runs/top_first_route.rst, 923bf40's flow |
| partition cells | about 20,000 | 16,626 placed after the ECO (13,114 synthesised) | partition sign-off, b20fd14 |
| spine cells | about 14,000 (ceiling 42,000 synthesised) | 43,639 synthesised with the descriptor macros | runs/top_first_route.rst, 15da23e |
| static IR drop, partition | 1.0% | 0.60% | partition sign-off, b20fd14 |
| static IR drop, top | 2.0% | 1.59% VDD, 1.89% VSS (estimate, not sign-off) | runs/top_ir_study.rst, 382d9a3 |
| top channels | at most 12 um | 9.936 um widest | cri_top-check-floorplan, 90eaa3d |

The partition is smaller and the spine larger than the customer's estimates, with NSLOTS at its
planned 32. The spine holds the sector generator, whose lane fill and production capacity (needed
for the throughput targets) set its size, so the spine corridor is 66 um tall instead of the first
cut's 30 um. The north and south channels are 4 um wide for the port buffers, and the die is
222.48 x 201.42 um (doc/plan.rst, Floorplan). The partition's outline, 104.112 x 61.560 um, is the
one that 52% utilisation with macros gave its first synthesis.

## Status

Closed: specification and interface; reference model and its tests; Murphi models of the slot life
cycle and the pick pipeline; full RTL at NSLOTS = 32 with all 18 macros, frozen at d3a516c (the RTL
that every layout here is built from); the self-checking bench (twelve runs, all passing, mutants
and coverage in CI; the partition's mutants are all caught since 74a1d77); the partition from RTL
to GDS (four scan chains of 509 flops, the queue macros' clocks on the register tree, M2 to M6,
filler in every row, views per corner in sessions of their own), rebuilt by ``make signoff`` from an
empty build area, with its ECO; the partition's sign-off, every check but two passing; the top to GDS (detailed routing clean after nine passes) with its first
full sign-off, every layout check passing; flat timing of the four instances in both modes at SS
and FF, with each port group's flat slacks in the port budget table; the project's own checks, each
seen to fail on a bad input: the four-state reset check in Icarus, the scan shift simulation
through the partition's four chains and the top's 20 chains, the SLVT share, the floorplan checks
of both levels (macro pins on their layer's tracks among them), and the targets that sign-off does not judge (scripts/check_targets.py). CI
(.ci/run) runs the bench, coverage and mutants through sign-off, the partition through global
placement with its early sign-off, the top's early sign-off, the scan flush, the reset check, the
targets and SLVT checks and their bad-input tests. It passed in 2,691 s on e4d621b.

Open, in the order of the next work:

- The top on the fixed clock tree: rebuilt from an empty build area, the top's global routing met
  congestion at table A (runs/clean_rebuild.rst). ab4fa99 clocks each descriptor table two buffer
  stages before its registers, as the partition clocks its queue macros: the clock tree stage then
  put 180 hold buffers at the tables' inputs instead of 462 (5,464 in all instead of 6,298), with
  setup -2.6 ps instead of -22.9 ps, and global routing then passed with no congested edge, setup
  0.0 ps and hold -33.5 ps (hold is not repaired there). Its detailed route (about 3 hours at 12
  threads), final stage, sign-off with --record and flat timing come next. Until then
  the top's sign-off figures are those of the 923bf40 layout, where the tables ran on a walker's
  gated clock, so gate-level simulation, the RTL comparison, equivalence of the tables' clocks,
  power and IR stand open there (signoff/pending).
- The top's timing on a routed database (923bf40 layout: setup -51.1 ps at SS, hold -44.4 ps at
  FF, clock slew 101 ps at TT with the register tree's routed nets detouring, 237 slew pins at SS).
  The partition's ECO form that routes the whole block again along its old guides is the one to
  try at the top.
- Partition slew: 119 pins over 0.32 ns at SS after the ECO (worst 0.621 ns), and one hold miss at
  FF (-3.7 ps, a scan path), both in signoff/pending (runs/part_eco.rst, fourth run).
- Partition utilisation: 56.3% after the ECO against the 52% target; the project's floorplan check
  fails on the final database (its limit is 3 points).
- In flat timing the partitions' credit inputs missed hold by 22 to 34 ps in every instance (923bf40
  layout; Port budgets).
- ``make signoff`` ran from an empty build area and stopped at the top's global routing
  (runs/clean_rebuild.rst); it has not yet run through.
- Detailed routing of the partition at 6 threads did not repeat b5110c9's violation counts on the
  same global routes, so routed figures move by a few ps from build to build.

## Use

| command | what it does |
| --- | --- |
| `make sim` | every bench run in Verilator (`make sim-workload` for one) |
| `make model` | the Murphi models (needs Debian's rumur; outside CI) |
| `make cri_part-final` | the partition from RTL to its routed database and GDS in build/cri_part |
| `make cri_part-eco` | hold, slew and load repair on the routed partition, then the whole block routed again along its old guides (the final stage reads it) |
| `make cri_part-views` | the routed partition's LEF and Liberty, one session a corner |
| `make cri_part-ci` | the partition through global placement, its floorplan check and early sign-off |
| `make cri_top-groute` | the top from RTL to global routing in build/cri_top, on the partition's early views |
| `make cri_top-final` | the top to its routed database and GDS |
| `make signoff` | both levels to GDS, both sign-offs and the own checks, with a list of failures; the partition's route and sign-off run beside the top's build |
| `signoff run signoff/cri_part.toml` | the partition's sign-off |
| `make ci-function` | sign-off of lock, design, bench, mutants and coverage |
| `make coverage` | line and branch coverage of both levels |
| `make reset-x` | four-state simulation of cri_top through reset in Icarus |
| `make scan-flush-part`, `make scan-flush-top` | patterns shifted through every scan chain of each level |
| `make check-slvt-part`, `make cri_top-check-floorplan`, `make check-targets` | own checks |
| `make flat-timing` | the top flat with its four partitions in sta, SS and FF, both modes |
| `bash .ci/run` | the CI test command |

The tools are the installed OpenROAD, Yosys (with read_slang), Verilator, KLayout and the sign-off
command `signoff`, which judges every level; the ASAP7 platform of OpenROAD-flow-scripts is read
where it lies ($FLOW_HOME). build/ holds every generated file.
