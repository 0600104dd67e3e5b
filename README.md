# Hoverfly-CRI

Hoverfly-CRI is the copy request interleaver of a GPU streaming multiprocessor. It takes 2-D copy
descriptors from the SM's asynchronous copy unit, walks each one into 32-byte sector requests,
hashes every sector to one of 16 request channels toward the L2 crossbar, and issues the requests
under a credit count per channel, four sectors a cycle. It is built in the ASAP7 kit at 800 MHz as a
top level (`cri_top`) that holds the spine as flat logic and four placed instances of one hardened
partition (`cri_part`), with 18 SRAM macros. The specification is doc/plan.rst and the interface
doc/interface.rst.

![cri_top placed: four partitions, the spine corridor with the descriptor macros at its west end, and the notch](runs/cri_top_place.png)

The design is not signed off. It is at the trial-netlist stage: RTL, bench, model checks and both
levels' placement are done; the clock trees, routing, GDS and sign-off are open (see Status). The
figures below come from the commits named in each row; runs/runs.rst lists every run.

## Targets and results

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| sector rate, even hashing | at least 3.96 a cycle | 3.996 | bench `test=workload`, 1495393 |
| one channel with credit | at least 0.99 a cycle | 1.000 | bench `test=channel_rate`, 1495393 |
| credit to request | at most 6 cycles | 4 | bench `test=credit_latency`, 1495393 |
| lane fill, 2- and 3-sector rows at stride 17 | at least 3.96 a cycle | 3.986 | bench `test=lane_fill`, 1495393 |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7%, 100% | CI in a clean clone, 1495393 |
| core clock, partition | 1.25 ns at SS with OCV, WNS at least -62 ps placed | +333 ps (ideal clock) | runs/part_first_place.rst, 03e43d7 |
| core clock, top | as above | +39.3 ps (ideal clock) | runs/top_first_place.rst, 1495393 |
| partition utilisation with macros | 52% | 51.1% | runs/part_first_place.rst, 03e43d7 |
| SLVT share of cells | at most 32% | 27.0% (partition, synthesis) | runs/part_first_place.rst, 03e43d7 |
| partition cells | about 20,000 | 13,114 | runs/part_first_place.rst, 03e43d7 |
| spine cells | about 14,000 (ceiling 42,000 logic cells) | 36,031 logic cells (43,633 in all) | runs/top_first_place.rst, 1495393 |
| static IR drop, partition | 1.0% | 0.74% (flow estimate) | runs/part_first_place.rst, 03e43d7 |
| top channels | at most 12 um | 9.936 um largest | runs/top_first_place.rst, 1495393 |
| static IR drop, top | 2.0% | open (flow estimate 4.27%) | runs/top_first_place.rst, 1495393 |

The partition is smaller and the spine larger than the customer's estimates, with NSLOTS at its
planned 32. The spine holds the sector generator, whose lane fill and production capacity (needed for
the throughput targets) set its size, so the spine corridor is 66 um tall instead of the first cut's
30 um and the die is 222.48 x 197.64 um (doc/plan.rst, Floorplan). Placement slack is with ideal
clocks, scan flops, clock gates, 5% OCV derates and 35 ps uncertainty at the slow corner; hold,
clock trees and extracted parasitics are not judged yet.

## Status

Closed: specification and interface; reference model and its tests; Murphi models of the slot life
cycle and the pick pipeline; full RTL at NSLOTS = 32 with all 18 macros; the self-checking bench
(twelve runs, all passing, mutants in CI); both levels placed within 5% of the period; the
four-state reset check of the top in Icarus; the scan shift simulation through the partition's four
chains; CI (about 20 minutes in a clean clone, 8 passed at da9c71c).

Open: clock trees (the partition's trial tree needed 2,396 hold buffers), routing, GDS and the full
sign-off at both levels; partition views written after the clock tree; the top's IR drop; flat
timing of the four instances and the budget table's flat slacks; the scan shift simulation of the
spine's four chains; the floorplan check of the placed top; coverage in CI; RTL freeze. The spine's cell count is 2.6 times the
customer's estimate, within the top's ceiling.

## Use

| command | what it does |
| --- | --- |
| `make sim` | every bench run in Verilator (`make sim-workload` for one) |
| `make model` | the Murphi models (needs Debian's rumur; outside CI) |
| `make cri_part-place` | the partition from RTL to a placed database in build/cri_part |
| `make cri_part-ci` | the partition through global placement, its floorplan check and early sign-off |
| `make cri_top-place` | the top from RTL to a placed database in build/cri_top, on the partition's views |
| `make ci-function` | sign-off of lock, design, bench and mutants |
| `make reset-x` | four-state simulation of cri_top through reset in Icarus |
| `make scan-flush-part` | patterns shifted through every scan chain of the placed partition |
| `bash .ci/run` | the CI test command |

The tools are the installed OpenROAD, Yosys (with read_slang), Verilator, KLayout and the sign-off
command `signoff`, which judges every level; the ASAP7 platform of OpenROAD-flow-scripts is read
where it lies ($FLOW_HOME). build/ holds every generated file.
