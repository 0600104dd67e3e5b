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
both modes. The partition is signed off (SIGNOFF PASS, 27 checks passing): its final stage reads a third ECO round (b410968),
which gave the nets that it changed guides over their own pins, after which every slew limit and
hold are met at every corner (setup +50.1 ps, hold +14.8 ps at FF; runs/part_eco.rst, sixth run).
The top was rebuilt from an empty build area on the clock tree of ab4fa99 (each descriptor table
clocked by its own buffer early in the ungated register tree) and routed, with the partition of the
second round (77374ef) inside it (runs/top_second_route.rst): gate-level simulation, equivalence,
the RTL comparison and power now pass there, and its sign-off reads SIGNOFF OPEN with 21 checks
passing. The top misses setup by 50.9 ps and hold by 25.1 ps; its first ECO round repairs
both in the flow (setup +12.9 ps, hold +8.0 ps), but no run of it has finished its detailed route
(runs/top_eco.rst). Static IR now meets the top's share with the bumps fed as pads (1.23% VDD,
1.48% VSS, 0dbcf29). Its LVS finds five shorts where the top's wires cross the partitions' west margins, into
which the partition's ECO rounds routed some of its nets; the top's own power grid has M5 and M6
straps and vias in the same strips, so the partition's wires must go back inside its core, and
a fourth partition round that redraws every wire with the margins obstructed has not converged
(runs/part_eco.rst, eighth run). signoff/pending lists every miss with its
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
| core clock, partition | 1.25 ns at SS with OCV | setup +50.1 ps routed; hold met at every corner (+14.8 ps at FF) | partition sign-off, runs/part_eco.rst (sixth run), b410968 |
| core clock, top | as above | routed: setup -50.9 ps at SS, hold -25.1 ps at FF (open; the ECO that repairs them has not finished routing) | top sign-off, runs/top_second_route.rst, layout of ab4fa99 with the partition of 77374ef |
| partition utilisation with macros | 52% | 56.4% routed after three ECO rounds (51.1% placed); the floorplan check fails on it | partition sign-off and make check-floorplan-part-final, b410968 |
| SLVT share of cells | at most 32% | partition 16.2% routed (2,702 of 16,699), top 15.8% routed (8,031 of 50,843) | make check-slvt-part and check-slvt-top on the final databases, b410968 and ab4fa99's layout |
| partition cells | about 20,000 | 16,699 placed after three ECO rounds (13,114 synthesised) | partition sign-off, b410968 |
| spine cells | about 14,000 (ceiling 42,000 synthesised) | 43,639 synthesised with the descriptor macros | runs/top_first_route.rst, 15da23e |
| static IR drop, partition | 1.0% | 0.60% | partition sign-off, b410968 |
| static IR drop, top | 2.0% | 1.23% VDD, 1.48% VSS on the workload, each bump a 16 um pad | sign-off's ir on ab4fa99's layout, runs/top_ir_study.rst, 0dbcf29 |
| top channels | at most 12 um | 9.936 um widest | cri_top-check-floorplan on the routed top, bb1cbf8 |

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
empty build area, and its three ECO rounds (make cri_part-eco, cri_part-eco2, cri_part-eco3); the
partition's sign-off (SIGNOFF PASS); the top to GDS on the tables' own clock buffers (ab4fa99) with its full sign-off, in which
gate-level simulation, equivalence, the RTL comparison, power, drc, placement and grid pass; flat
timing of the four instances in both modes at SS and FF, with each port group's flat slacks in the
port budget table; the project's own checks, each seen to fail on a bad input: the four-state reset
check in Icarus, the scan shift simulation through the partition's four chains and the top's 20
chains, the SLVT share, the floorplan checks of both levels (macro pins on their layer's tracks
among them, and wires in the notch), and the targets that sign-off does not judge
(scripts/check_targets.py). CI (.ci/run) runs the bench, coverage and mutants through sign-off, the
partition through global placement with its early sign-off, the top's early sign-off, the scan
flush, the reset check, the targets and SLVT checks and their bad-input tests. It passed in
3,205 s on 5604a3c.

Open, in the order of the next work:

- LVS at the top: five shorts where the top's wires cross the partitions' west die margin (between
  the die edge and the core), into which the partition's ECO rounds routed 44 of its own nets (none
  on its detailed route); the partition's final LEF therefore no longer matches the early one that
  the top was built on (sign-off's macros check). Finishing the top on the routed abstract instead
  (e853716, withdrawn) does not serve: the top's power grid has M5 and M6 straps and vias in those
  strips (runs/top_eco.rst, second run). A fourth partition round that keeps the wires in the core
  stalled at 296 violations routing only the changed nets, and at 670 after eleven passes drawing
  every wire again (runs/part_eco.rst, seventh and eighth runs). The next form is a partition
  floorplan at 52% of its routed cell count, with its port pins moved in from the corners and the
  side margins obstructed from global routing on, and the top built again on it.
- The top's timing on its routed database: setup -50.9 ps at SS (the sector generator's walker
  entries), hold -25.1 ps at FF (scan SI paths into the intake queue's gated entries), clock slew
  79.5 ps at TT on 14 pins, 166 slew pins at SS, and the one short that the detailed route left on
  M6 at u_part_nw. The first ECO round (``make cri_top-eco``) repairs all of these in the flow
  (runs/top_eco.rst); no run of it has finished its detailed route, and the top's final stage
  still reads 8_droute.
- Partition utilisation: 56.4% after three ECO rounds against the 52% target; the project's
  floorplan check fails on the final database (its limit is 3 points).
- In flat timing the partitions' credit inputs miss hold by 6.3 ps (NE) and 0.8 ps (SE), and busy
  and status by 4.8 ps (NW) (Port budgets).
- ``make signoff`` ran from an empty build area and stopped at the top's global routing
  (runs/clean_rebuild.rst); since then each of its stages has run from the committed files, but not
  in one run through.
- Detailed routing of the partition at 6 threads did not repeat b5110c9's violation counts on the
  same global routes, so routed figures move by a few ps from build to build.

## Use

| command | what it does |
| --- | --- |
| `make sim` | every bench run in Verilator (`make sim-workload` for one) |
| `make model` | the Murphi models (needs Debian's rumur; outside CI) |
| `make cri_part-final` | the partition from RTL to its routed database and GDS in build/cri_part |
| `make cri_part-eco` | hold, slew and load repair on the routed partition, then the whole block routed again along its old guides |
| `make cri_part-eco2` | a second round on the first one's extracted wires, routing again only the nets that it changes and those still over the slew limit |
| `make cri_part-eco3` | a third round, the changed nets on guides over their own pins (the final stage reads it) |
| `make cri_part-eco4` | a fourth round that draws every wire again with the die's side margins obstructed (does not yet converge) |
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
