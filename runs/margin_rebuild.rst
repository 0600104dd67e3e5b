Both levels rebuilt with margins at global routing
==================================================

Both levels rebuilt by ``make signoff`` from an empty build area on 29fa75c, after two changes to
the flow (15420dc):

* The global routing stage repairs with each level's margins for what the detailed route adds to
  the global routes' estimate, taken from the last routed builds: the partition repairs hold with
  30 ps (its first detailed route read hold 26 ps worse than global routing: +10.0 ps there,
  -16.1 ps routed, runs/part_first_route.rst) and slew and load with 20% (up to 19% over the limit
  routed); the top repairs setup with 50 ps (0.0 ps at global routing, -50.9 ps routed,
  runs/top_second_route.rst) and slew and load with 20%. The top's hold repair stays off at
  global routing (flow/cri_top/groute.tcl).
* The partition routes inside its core: routing obstructions over both side margins of the die
  on M2 to M6 from global routing on (``keep_core_routing``, flow/lib/openroad.tcl), removed
  before each database is saved, and the detailed routing stage stops on any signal wire left in a
  margin. The earlier ECO rounds had drawn 35 to 44 nets into the west margin, where the top has
  wires and grid straps (runs/part_eco.rst, seventh and eighth runs).

The partition's outline, port pins and the top's floorplan are unchanged.

Partition
---------

================  ==========================================================================  ========
stage             result (flow's own figures)                                                 time
================  ==========================================================================  ========
6_cts             setup +266.8 ps, hold +8.0 ps, 798 hold buffers, 15,137 cells                34 s
7_groute          repair_design: 130 slew and 3 load misses at the 20% margin, 37 resized,    327 s
                  233 buffers; hold repair met 2,043 endpoints short of the 30 ps margin,
                  18,137 cells after it (+6.1% area); setup +30.0 ps, hold +29.1 ps
8_droute          violations after each pass 5,412, 1,942, 1,662, 19, 4, 4, 0; no wire in    2,850 s
                  a side margin; 184,324 um of wire; 6 threads, beside the top's stages
9_final           setup -2.5 ps at SS, hold +23.0 ps at FF                                    36 s
================  ==========================================================================  ========

Sign-off of that layout (``make signoff``'s partition step): SIGNOFF FAIL, 25 passed; the
recorded run, with the two misses under pending rows, reads SIGNOFF OPEN, 25 passed. Failed:
slack (setup -2.5 ps at SS on one endpoint of 4,521: ``link_rst_n_q`` to the channel 0 queue
macro's ``raddr_in[1]``, whose last 151 ps are five hold buffers), electrical (33 pins over the
0.32 ns slew limit at SS, worst ``_15618_/B2`` at 0.53 ns; 9 at TT and FF) and record. Hold met
at every corner (+27.0, +14.3 and +3.9 ps at SS, TT and FF); lvs, macros, routing, drc, ir
(0.60%), power (24.4 mW) and the rest passed. 18,137 cells, 58.3% utilisation with macros.

The hold margin cost area: the repair went on for 2,500 iterations, at a buffer or so an
iteration, to bring 2,043 endpoints up to 30 ps, where the routed block then kept at least 3.9 ps
at FF. The 26 ps that the margin stood for was measured at the port registers, whose routed clock
leaves came late; most other endpoints lose less. Utilisation rose from 56.4% (three ECO rounds on
the old flow) to 58.3%.

Top
---

================  ==========================================================================  ========
stage             result (flow's own figures)                                                 time
================  ==========================================================================  ========
1_synth           on the partition's new early views                                          138 s
6_cts             setup -2.6 ps, hold +1.4 ps                                                 492 s
7_groute          repair_design: 185 slew and 2 load misses at the 20% margin, 60 resized,    789 s
                  260 buffers; setup repair of 588 endpoints short of the 50 ps margin:
                  112 resized, 52 buffers, 19 pin swaps, 1 clone; setup +50.8 ps, hold -24.9
8_droute          violations after each pass 29,078, 9,558, 8,829, 779, 85, 38, 19, 12, 12,  5,428 s
                  3, 3, 0 (12 passes); 518,937 um of wire; 12 threads
9_final           setup +6.7 ps at SS, hold -24.8 ps at FF                                    121 s
================  ==========================================================================  ========

The earlier top (runs/top_second_route.rst) needed 64 passes and 3 h 02 min to reach one
violation; this one routed clean in 12 passes and 1 h 28 min.

Sign-off (``make signoff``'s top step, on the partition of its detailed route): SIGNOFF FAIL, 22
passed; with the pending rows brought up to date, the recorded run on the same layout reads
SIGNOFF OPEN, 25 passed. Setup is met at every corner (+6.7 ps at SS, from -50.9 ps). Macros, lvs and routing now
pass: the partition's abstract is the one the top was built on, and no partition wire lies under
the top's wires and straps in the margins; sign-off failed each of them only because its pending
row had nothing left under it. Open: hold -12.0, -18.3 and -23.9 ps at SS, TT and FF (227
endpoints at FF, scan SI paths in the steering unit and ``u_cfg_sync``, and a few data paths in the
sector generator; the top repairs hold only at its clock tree stage), clock slew 77.3 ps at TT on
14 pins (at most 60), 20 pins over the slew limit at SS (worst 0.4525 ns) and 11 at FF. Levels
stays open on the partition's verdict. IR 1.23% VDD and 1.48% VSS, power 117.0 mW, 51,020 cells.

make signoff
------------

The run (``make signoff`` on 29fa75c, from 22:09 to 01:26, the partition's detailed route and
sign-off beside the top's build) listed, in its own words::

    failed: cri_part-signoff
    failed: cri_top-signoff
    failed: check-floorplan-part-final
    20 passed, 3 failed

Every other step passed: both layouts, the reset check and its bad-input test, the scan flush of
both levels (509 flops in each of the partition's four chains; the top's 20 chains), the SLVT
checks (partition 14.5%, top 15.8%), the top's floorplan check (widest channel 9.936 um), the
bench runs, the targets check, flat timing and the budget table. The partition's floorplan check
failed on utilisation (58.3% against 52 +- 3).

Flat timing (both levels' SPEF, SS and FF, both modes): setup -2.5 ps at SS (the partition's own
path, in each instance), hold -12.0 ps at SS and -23.9 ps at FF (the top's). At the partitions'
ports, hold misses on the credit inputs (-15.6 ps NE, -10.0 ps SE, -3.5 ps SW), the requests
(-3.6 ps NE) and the configuration (-3.9 ps SE); every setup slack at the ports is positive (Port
budgets).
