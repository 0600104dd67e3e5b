Runs
====

Every run that decided something, newest last. Slack is at the slow corner (SS, 0.63 V, 100 C) with
5% derates and 35 ps uncertainty; hold at the fast corner. Placement runs use ideal clocks. Trial
placements of the spine alone (no top floorplan, repair_design only unless stated) size the spine
before the top level. A dash is a figure that the stage does not produce.

.. list-table::
   :header-rows: 1
   :widths: 17 9 13 9 10 7 8 6 21

   * - Run (record)
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - spine, first RTL (Spine synthesis)
     - 57468de
     - trial placement
     - -185
     - -18,972
     - -
     - -
     - -
     - 52,418 cells, 6,958 um²
   * - spine, one shared producer (Generator rework)
     - not kept
     - trial placement
     - -200
     - -18,800
     - -
     - -
     - -
     - 34,779 cells
   * - spine, two producers (Generator rework)
     - 54bba3d
     - trial placement
     - -229
     - -10,970
     - -
     - -
     - -
     - 45,686 cells, 6,556 um²
   * - spine, split selects (Generator rework)
     - 05622dc
     - trial placement, with repair_timing
     - -2
     - -9
     - -
     - -
     - -
     - 37,561 logic cells
   * - cri_part (Partition placement)
     - 03e43d7
     - 5_place
     - +333
     - 0
     - -3.0
     - -
     - -
     - 13,114 cells, 51.1%
   * - cri_part clock tree trial (Partition placement)
     - 03e43d7
     - 6_cts
     - +222
     - 0
     - +7.8
     - -
     - -
     - 56%, 2,396 hold buffers
   * - cri_top (Top level placement)
     - 1495393
     - 5_place
     - +39.3
     - 0
     - -
     - -
     - -
     - 43,633 spine cells, die 222.48 x 197.64 um
   * - cri_part clock tree, macro clock buffers (Clock tree hold study)
     - bbbb606
     - 6_cts
     - +266.4
     - 0
     - +8.0
     - -
     - -
     - 55.1%, 1,537 hold buffers
   * - cri_part, first routed pass (Partition: first routed pass and sign-off)
     - b5110c9
     - 9_final, full sign-off
     - +106.9
     - 0
     - -11.7
     - 0
     - 0
     - 15,423 cells, 54.8%
   * - cri_top, channels without rows (Top: port buffers in the north and south channels)
     - b5110c9
     - 6_cts, five global routing passes
     - -25.1
     - -78.3
     - +8.0
     - 72,000
     - -
     - 3,409 hold buffers at the tree
   * - cri_top, 4 um port channels (Top: first pass to global routing)
     - 15da23e
     - 7_groute
     - -6.7
     - -38.5
     - +8.5
     - 0
     - -
     - die 222.48 x 201.42 um, 5,948 + 291 hold buffers
   * - cri_top, first detailed routing (Top: first pass to global routing)
     - b9a937d
     - 8_droute, stopped at 70% of the first pass (DRT-0255)
     - -
     - -
     - -
     - -
     - 18,127 so far
     - four pins of descriptor table B without a path
   * - cri_top, M5 straps cut beside table B (Top: first pass to global routing)
     - 3e6ba8a
     - 8_droute, stopped at the same point (DRT-0255)
     - -
     - -
     - -
     - -
     - 18,126 so far
     - same four pins; reverted in 7705d4f
   * - cri_part, ECO with a new route (Partition: ECO on the routed block)
     - bc05d4d
     - 8_eco, then 9_final
     - +60.3
     - 0
     - -21.4
     - 0
     - 0
     - 16,064 cells, 532 hold and 105 repair buffers; not in the path to the GDS
   * - cri_top, tables on the track grid (Top: first pass to global routing)
     - 90eaa3d
     - 6_cts
     - -17.8
     - -55.0
     - +1.4
     - -
     - -
     - 5,659 hold buffers
   * - cri_top, hold repair at global routing (Top: first pass to global routing)
     - 84eb06d, 33a0738
     - 7_groute, stopped in hold repair
     - +0.7
     - 0
     - -26.9
     - 0
     - -
     - repair ran on with TNS fixed at -321 ps; bounds did not stop it
   * - cri_top, no hold repair at global routing (Top: first pass to global routing)
     - 923bf40
     - 8_droute, 0 violations after 9 passes
     - +0.4
     - 0
     - -49.6
     - 0
     - 0
     - slack at global routing; no DRT-0418 or DRT-0255; 11,282 s
   * - cri_part, ECO keeping the clock wires (Partition: ECO on the routed block)
     - 498a825
     - 8_eco, stopped in detailed routing
     - +116.0
     - 0
     - +15.0
     - 0
     - 726 in pass 5
     - on the extracted old wires; did not converge, not in the build
   * - cri_top, final stage and first sign-off on the layout (Top: final stage, first sign-off on the layout and flat timing)
     - 923bf40 flow, sign-off on 3b793da
     - 9_final, GDS
     - -51.1
     - -2,765
     - -44.4
     - 0
     - 0
     - 51,164 cells; every layout check passes; tables on a gated clock
   * - flat timing, four instances (same record)
     - 62464e6
     - routed netlists and SPEF
     - -51.1
     - -2,769
     - -44.4
     - -
     - -
     - inside the instances +106.9 setup, +1.5 hold
   * - cri_top, ECO first try (Top: ECO of the routed top, first try)
     - baf1c69
     - 8_eco, stopped in detailed routing
     - +10.1
     - 0
     - +15.0
     - 257
     - 12,962 at 30% of pass 0
     - on the extracted old wires; 2,785 hold buffers; stopped
   * - cri_part, ECO keeping unchanged nets' wires and guides (Partition: third run)
     - baf1c69
     - 8_eco, routed clean; final stage on it
     - -30.7
     - -78.5
     - -2.6
     - 368
     - 0
     - 302 slew pins at SS (worst 0.773 ns); not in the build
   * - cri_part, make signoff from an empty build area (Clean rebuild)
     - 33c5bca
     - 9_final, full sign-off (not recorded)
     - +99.7
     - 0
     - -10.8
     - 0
     - 0
     - 134 slew pins at SS; droute counts differ from b5110c9's
   * - cri_part, ECO routing the whole block along its old guides (Partition: fourth run)
     - 96e11d4 flow, b20fd14
     - 8_eco, 9_final, sign-off recorded
     - +51.2
     - 0
     - -3.7
     - 0
     - 0
     - 16,626 cells, 56.3%; 119 slew pins at SS (worst 0.621 ns)
   * - cri_top, tables on an ungated leaf (Clean rebuild)
     - 33c5bca
     - 6_cts
     - -22.9
     - -78.2
     - +1.4
     - -
     - -
     - 6,298 hold buffers
   * - cri_top, global routing as before (Clean rebuild, attempts 1 and 2)
     - 33c5bca, 04a78cd
     - 7_groute, stopped (GRT-0232)
     - -
     - -
     - -
     - 3 edges
     - -
     - congestion at table A's edge
   * - cri_top, full routes after each repair (Clean rebuild, attempt 3)
     - 03984c5
     - 7_groute
     - -92.5
     - -1,010
     - -40.3
     - 0
     - -
     - setup repair had reached +0.6 ps
   * - cri_top, half of M2 kept (Clean rebuild, attempt 4)
     - f1f7af2
     - 7_groute
     - -255.6
     - -23,832
     - -40.9
     - 0
     - -
     - hold-buffer chains detour round table A
   * - cri_top, tables on their own clock buffers (Clean rebuild, attempt 5)
     - ab4fa99
     - 7_groute
     - 0.0
     - 0
     - -33.5
     - 0
     - -
     - 5,464 hold buffers at the tree (setup -2.6 ps there)
   * - cri_part, second ECO round, slew nets routed again (Partition: fifth run)
     - 77374ef
     - 8_eco2, 9_final, sign-off recorded
     - +48.5
     - 0
     - +14.8
     - 1
     - 0
     - 16,690 cells, 56.4%; 77 slew pins at SS (worst 0.605 ns)
   * - cri_top, detailed route on the tables' own clock buffers (Top: second route)
     - ab4fa99
     - 8_droute, one violation left after 64 passes
     - -50.9
     - -2,833
     - -30.3
     - 0
     - 1
     - 50,849 cells, 519,954 um of wire (flow's final report)
   * - cri_top, final stage, sign-off and flat timing on that route (Top: second route)
     - ab4fa99 layout, 77374ef partition
     - 9_final, sign-off recorded, flat timing
     - -50.9
     - -2,856
     - -25.1
     - 0
     - 1
     - gatesim, equiv, rtl, power pass; lvs 5 shorts at the partitions' west margins
   * - cri_part, third ECO round, changed nets on box guides (Partition: sixth run)
     - b410968
     - 8_eco3, 9_final, sign-off recorded
     - +50.1
     - 0
     - +14.8
     - 0
     - 0
     - 16,699 cells, 56.4%; no slew miss
   * - cri_part, fourth ECO round, wires kept in the core (Partition: seventh run)
     - 0dbcf29
     - 8_eco4, stopped in detailed route
     - +50.1
     - 0
     - +15.0
     - 0
     - 296
     - not converged; final stays on 8_eco3
   * - cri_top, static IR with bumps as 16 um pads (Top IR study)
     - 0dbcf29
     - sign-off ir on ab4fa99's routed top
     - -
     - -
     - -
     - -
     - -
     - VDD 1.23%, VSS 1.48% (were 2.04%, 2.40%)
   * - cri_top, first ECO round on the routed top (Top ECO)
     - 0dbcf29
     - 8_eco, repair done, stopped in detailed route
     - +12.9
     - 0
     - +8.0
     - -
     - -
     - 1,453 new or resized cells, 3,062 nets changed
   * - cri_top, ECO on the routed partition's abstract (Top ECO, second run)
     - e853716
     - 8_eco, stopped after three detailed-route passes
     - +12.9
     - 0
     - +8.0
     - -
     - 15,981
     - 124 nets across the strips routed again; the top's grid has straps there; withdrawn
   * - cri_part, sign-off again on the third round, into the folder the top's levels check reads
     - e853716
     - sign-off on 8_eco3's GDS (not a new record: every figure equal to runs/signoff.csv)
     - +50.1
     - 0
     - +14.8
     - 0
     - 0
     - SIGNOFF PASS, 27 checks
   * - cri_part, fourth ECO round, every wire drawn again (Partition: eighth run)
     - 6b65b66
     - 8_eco4, stopped in detailed route
     - +50.1
     - 0
     - +15.0
     - 0
     - 1,701 (360 at best)
     - not converged; final stays on 8_eco3
   * - cri_part, make signoff from an empty build area, margins at global routing, wires kept in the core (Both levels rebuilt with margins)
     - 29fa75c
     - 9_final, GDS, sign-off (recorded on 3a8a6bc's pending rows)
     - -2.5
     - -2.5
     - +3.9
     - 0
     - 0
     - SIGNOFF OPEN, 25 passed; 18,137 cells, 58.3%; 33 slew pins
   * - cri_top, make signoff from an empty build area on that partition (Both levels rebuilt with margins)
     - 29fa75c
     - 9_final, GDS, sign-off (recorded)
     - +6.7
     - 0
     - -23.9
     - 0
     - 0
     - SIGNOFF OPEN; lvs, macros, routing pass; 51,020 cells
   * - cri_part, one ECO round on that route, three attempts (Partition: ninth run)
     - 3179d65, 50c0b88, 3a8a6bc
     - 8_eco, stopped in the detailed route's third pass (DRT-1231)
     - +62.0
     - 0
     - +16.4
     - -
     - 1,807
     - final stays on 8_droute
   * - cri_part, 52% outline: SDC read after parasitics, macros clocked ahead, ECO in the routing session, hold ECO by threshold voltage (Both levels on the 52% outline)
     - accb2bb
     - 9_final, GDS, sign-off (recorded)
     - +151.9
     - 0
     - +6.5
     - 0
     - 0
     - SIGNOFF PASS, 28 passed; 16,296 cells, 52.2%
   * - cri_top on that partition, bounded hold repair, setup and hold ECOs by threshold voltage (Both levels on the 52% outline)
     - 8c6a4ba
     - 9_final, GDS, sign-off (recorded)
     - +5.6
     - 0
     - +5.2
     - 0
     - 0
     - slew and clock slew open; 52,999 cells
   * - flat timing of the four instances on that layout (Both levels on the 52% outline)
     - 8c6a4ba
     - flat, SS and FF, both modes
     - +4.1
     - 0
     - -7.8
     - -
     - -
     - credits' hold sets the final budgets
   * - cri_part by make signoff from a clean checkout, final budgets (make signoff from a clean checkout)
     - 1cd39f4
     - 9_final, GDS, sign-off (recorded)
     - +97.5
     - 0
     - +2.7
     - 0
     - 0
     - SIGNOFF PASS, 27 passed; 16,405 cells, 52.3%
   * - cri_top by the same run: trunks buffered, leaves split, slew margin 40%, driver swaps (make signoff from a clean checkout)
     - 1cd39f4
     - 9_final, GDS, sign-off (recorded)
     - +22.9
     - 0
     - +8.0
     - 0
     - 0
     - SIGNOFF PASS, 28 passed; 52,600 cells
   * - cri_part by make signoff from a clean checkout, views with the clock pin's slew (Views with the clock pin's slew)
     - d430420
     - 9_final, GDS, sign-off
     - +97.5
     - 0
     - +2.7
     - 0
     - 0
     - SIGNOFF PASS, 28 passed; 16,405 cells, 52.3%; the same layout as 1cd39f4's
   * - cri_top by the same run, 18 ps hold uncertainty at the partition clock pins in the flow (Views with the clock pin's slew)
     - d430420
     - 9_final, GDS, sign-off (recorded)
     - +7.0
     - 0
     - -3.0
     - 0
     - 0
     - SIGNOFF FAIL in make signoff (27 passed); with the two misses listed, SIGNOFF OPEN, 26 passed, levels included (--record); 53,112 cells
   * - flat timing of the four instances on that layout (Views with the clock pin's slew)
     - d430420
     - flat, SS and FF, both modes
     - +4.3
     - 0
     - -2.6
     - -
     - -
     - every partition port group met; the miss is at the top's own input ports
   * - cri_part on the RTL of f9ece39 (Four RTL mends and their layout)
     - f9ece39
     - 9_final, GDS, sign-off
     - +97.5
     - 0
     - +2.7
     - 0
     - 0
     - SIGNOFF PASS, 29 passed; the same layout as d430420's (its RTL did not change)
   * - cri_top global routing, wires held to 80 um and 12 ps more hold margin from the input ports and at the partition pins (Four RTL mends and their layout)
     - e1603ae
     - 7_groute
     - -1,602.2
     - -200,683
     - not read
     - 0
     - -
     - 1,657 long-wire buffers; setup +50.9 before the hold buffers, then 71 nets detoured around u_part_nw
   * - cri_top global routing, the 12 ps alone (Four RTL mends and their layout)
     - fd55034
     - 7_groute
     - -2,503.7
     - -441,596
     - -41.1
     - 0
     - -
     - 924 endpoint buffers, 109 nets detoured from the corridor's west end
   * - cri_top global routing with d430420's settings (Four RTL mends and their layout)
     - 53e27b9
     - 7_groute
     - +41.4
     - 0
     - -9.3
     - 0
     - -
     - hold in the flow's terms, worst on a scan hop into the walker (row3_q[4]/SI)
   * - cri_top detailed routing on that global route (Four RTL mends and their layout)
     - 53e27b9
     - 8_droute, stopped in pass 7
     - -
     - -
     - -
     - -
     - 1,069
     - 40,950 violations after the first pass; passes of up to 25 min
   * - cri_top global routing, hold repair with delay cells (The top's hold repair with the kit's delay cells)
     - 08477cb
     - 7_groute
     - +8.6
     - 0
     - +10.0
     - 0
     - -
     - 3,472 hold cells (7,294 with BUFx2 alone)
   * - cri_top global routing on the routed partition's views (The top's hold repair with the kit's delay cells)
     - 7defa7a
     - 7_groute
     - -398.3
     - -991.4
     - +10.0
     - 0
     - -
     - 428 nets drawn over u_part_nw by the incremental route after the hold buffers
   * - cri_top global routing, full route after detours (The top's hold repair with the kit's delay cells)
     - af82bda
     - 7_groute
     - +25.5
     - 0
     - +9.8
     - 0
     - -
     - 26 detoured nets, one full route, 1 left; 3,646 hold cells
   * - cri_top detailed route and final stages (The top's hold repair with the kit's delay cells)
     - af82bda
     - 9_final, SIGNOFF OPEN
     - +8.3
     - 0
     - +4.6
     - -
     - 0
     - 8 passes, 3,955 s; 51,587 cells; 14 slew pins over at SS; flat hold -11.0 ps
   * - cri_top of 9fbd694, clock tree with the flow margins (Top of 9fbd694: flow margins for flat timing)
     - 65bc777
     - 6_cts
     - -35.9
     - -70.9
     - -32.5
     - -
     - -
     - hold with the flow's margins; paths from desc_valid set hold against setup
   * - cri_top of 9fbd694, global routing (Top of 9fbd694: flow margins for flat timing)
     - 65bc777
     - 7_groute
     - +30.8
     - 0
     - -7.4
     - 0
     - -
     - 5 detoured nets, 126 buffers on them, 2 left; hold with the flow's margins
   * - cri_top of 9fbd694, detailed route (Top of 9fbd694: flow margins for flat timing)
     - 65bc777
     - 8_droute, stopped
     - -
     - -
     - -
     - -
     - 3
     - 38,437 violations after the first pass, 3 from the 14th until stopped in the 44th
   * - cri_top of af9a171, clock tree (Top of af9a171: the layout of the configuration mends)
     - 879b5dc
     - 6_cts
     - -19.3
     - -67.2
     - +7.8
     - -
     - -
     - hold with the flow's margins
   * - cri_top of af9a171, global routing (Top of af9a171)
     - 879b5dc
     - 7_groute
     - +7.2
     - 0
     - +8.5
     - 1 gcell
     - -
     - no detoured net after the repairs
   * - cri_top of af9a171, routed and signed off (Top of af9a171)
     - 879b5dc
     - 9_final, sign-off
     - +10.4
     - 0
     - +7.1
     - -
     - 0
     - 8 passes, 4,266 s; SIGNOFF FAIL on port skew 80.4 ps at SS and clock slew 63.1 ps at TT; flat pass
   * - cri_top of af9a171, clock tree with late branches hung higher (Top of af9a171)
     - d8eaee3
     - 6_cts
     - -15.8
     - -33.2
     - +8.5
     - -
     - -
     - five west branches from +52..+91 ps to -16..+18 ps of the clk mean at SS; 92 leaf splits
   * - cri_top of af9a171, global routing (Top of af9a171)
     - d8eaee3
     - 7_groute
     - +50.2
     - 0
     - +9.9
     - 1 gcell
     - -
     - no detoured net after the repairs
   * - cri_top of af9a171, routed and signed off (Top of af9a171)
     - d8eaee3
     - 9_final, sign-off
     - +19.8
     - 0
     - +0.8
     - -
     - 0
     - 9 passes, 3,982 s; SIGNOFF PASS (29); port skew 39.6 ps, clock slew 47.1 ps; flat pass, hold +0.8 ps
