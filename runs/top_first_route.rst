Top: first pass to global routing
=================================

The top was rebuilt from synthesis with ``make cri_top-groute`` at 15da23e (4 um north and south
channels), on the views of the partition's global-routed database, at 12 threads.

=============  ===========================================================  =======
stage          result                                                       time
=============  ===========================================================  =======
1_synth        43,639 cells                                                 244 s
2_floorplan    die 222.480 x 201.420 um, corridor 66.42 um                  25 s
4_gplace       timing-driven                                                620 s
5_place        setup +18.4 ps (ideal clocks), 74.4% of the core             262 s
6_cts          setup -94.3 ps (TNS -462 ps), hold +3.1 ps, 5,948 hold       996 s
               buffers
7_groute       no overflow (M2 57%, M3 47%, M4 52%, M7 11%), setup -6.7 ps  1,857 s
               (TNS -38.5 ps), hold +8.5 ps, 291 more hold buffers
=============  ===========================================================  =======

The tree balances the spine's registers against the partitions' insertion delay from their views
(214 to 274 ps at SS): ten BUFx12 delay stages stand ahead of the spine's register tree, which puts
the spine's registers at about 460 to 510 ps and the partition pins at about 166 ps. After the tree
the worst setup path ran from ``desc_valid`` (500 ps budget) through 16 levels of intake logic to
``desc_slot``; repair at global routing mended it, and the misses left are in the sector
generator's context selection (``state_select_q`` to a walker's row register, -6.7 ps).

Most of the 5,948 hold buffers serve the top's inputs, whose locked budgets start at 0 ps, and the
paths across the tree's gated branches. They are a cost of the long tree and were not studied
further.

Detailed routing was started on this database and stopped to free the machine for the partition:
its first pass stood at 10,182 violations at 30% after ten minutes, with 14.6 GB. At the
partition's rate it needs several hours, so the top's GDS, its sign-off on a layout and flat timing
are the next step.

Detailed routing, run to the end of its first pass (commit b9a937d, 12 threads): it stopped with
DRT-0255 at 70% of the first pass, after 28 minutes with 19.8 GB and 18,127 violations so far. The
maze router found no path from four pins of descriptor table B (``u_table_b``: ``rdata_out[16]``,
``wdata_in[23]``, ``wmask_in[30]`` and ``wclk``) to the point where each net leaves the router's
worker. Table A, the same macro in the same orientation and at the same height, routed. The two
differ in what stands east of their pin edges:

* a VSS and a VDD M5 strap of the spine's grid stand 0.48 and 0.67 um from table B's pin edge, and
  1.56 um from table A's;
* the boundary of the router's workers (every 3.99 um from the die's corner) falls at x = 39.900
  um, 1.19 um from table B's pin edge and across the tap cells that start its rows; the failing
  ends lie on that boundary (three on M4 at x = 39.900, one on M5 just beside the macro at a
  horizontal boundary). Table A's pins stand 0.40 um inside a worker, 3.59 um from the next boundary.

A second run (3e6ba8a) cut the two straps over the macro's height before routing and stopped with
the same four errors at the same point, so the straps are not the cause; that commit was reverted
(7705d4f). The router's own replay of the dumped worker (``detailed_route_run_worker``) stopped
with "input stream error" on every dumped worker, so the worker could not be studied alone. The
next step is a floorplan in which table B's pin edge does not stand just inside a worker boundary
(the macro moved by a fraction of a worker), checked at the first pass's 70% point before the run
goes on.

Descriptor tables on the track grid
-----------------------------------

Both detailed routes above printed DRT-0418 ("has no pins on routing grid") for all 416 signal and
clock pins of the two descriptor tables, at the router's pin access. The tables stood on the row
grid alone (y = 86.670 um), which put their M4 pins 18 nm off the M4 tracks (0.048 um pitch), so
every pin needed an access point off the track. The partition's queue macros, placed on a row
boundary that is also a multiple of the M4 pitch, print no such warning. 90eaa3d places both
tables that way (y = 86.400 um, one row lower): 208 of their 210 pins on the tracks, the other two
the supply pins. The floorplan check now requires every macro signal pin on a track of its layer
(d8b1a9d), and reports 206 of 206 off the M4 tracks for both tables on the first floorplan's clock
tree database.

The top was started again from its floorplan on that commit (12 threads):

=============  ===========================================================  =======
stage          result                                                       time
=============  ===========================================================  =======
2_floorplan    tables at y = 86.400 um                                      30 s
3_pdn                                                                       76 s
4_gplace       timing-driven                                                499 s
5_place        floorplan check passes (channels <= 9.936 um)                257 s
6_cts          setup -17.8 ps (TNS -55.0 ps), hold +1.4 ps, 5,659 hold      988 s
               buffers
7_groute       no overflow (M2 58.5%, M3 48.8%, M4 53.9%, M7 10.9%),        see below
               663,419 um; repair_design 232 buffers on 136 nets; setup
               repair from -154.3 ps (446 endpoints) to +0.7 ps
=============  ===========================================================  =======

The worst setup path after the tree ran from ``desc_valid`` (500 ps budget) through 14 levels of
the intake's slot choice to ``desc_slot[0]``, against a launch clock 46 ps later than the capture
clock.

Hold repair against the global routes then met 852 endpoints (worst -49.6 ps, TNS -3,596 ps). By
its 280th iteration the TNS stood at -321 ps with the worst endpoint at -26.9 ps, the spine's
``credit_error[0]`` register fed from a partition's ``credit_error[0]`` output through one AND
gate, with over 800 ps of setup slack at placement; from there it ran on for over 20 minutes, adding
about a buffer an iteration with neither figure changing. The run was stopped. Bounding the repair
by ``-max_iterations 300`` (84eb06d) and then by ``-max_passes 2`` (33a0738) did not stop it: both
runs repeated the first one figure for figure past iteration 460 and were stopped. The top's stage
now skips hold repair against the global routes (923bf40); the clock tree stage has repaired hold on
placement's estimates, and what the routed wires leave is read at the final stage. Why the repair
cannot mend the ``credit_error`` endpoints was not found.

Global routing without the hold repair (923bf40): setup +0.4 ps, TNS 0, hold -49.6 ps on the global
routes. Detailed routing on that database printed no DRT-0418 and ran its first pass through without
DRT-0255: 35,619 violations after it, 40 minutes, 21.2 GB at its peak (12 threads). The later passes
left 9,784, 8,209, 624, 104, 5, 1, 1 and 0 violations: detailed routing ended clean after nine passes,
no antenna violation, 11,282 s for the stage (3 h 02 min of routing, 24.9 GB at its peak). The
top's final stage (GDS, extraction, routed timing), its sign-off on a layout and the flat timing
had not been run when this record was written.

Final stage, first sign-off on the layout and flat timing
----------------------------------------------------------

The routed top of 923bf40 went through its final stage unchanged (extraction, routed timing, GDS with
the partitions' GDS merged; 180 s and 18 s at 12 threads): setup -51.1 ps at SS (TNS -2,763 ps),
hold -53.0 ps at FF in the flow's report, 51,164 cells placed, 8,027 of them SLVT.

The top's full sign-off on that layout (both modes, every corner, 8 cores, 38 minutes) passed every
layout check: placement, macros, grid, routing (0 violations, no open or short on 52,800 nets),
antenna, drc (258 rules of the deck, no violation), lvs (wires and vias traced to the cells' and the
partitions' pins), parasitics, corners, sdc, constrained and exceptions, and equivalence of every
register with the synthesised netlist. It found these misses:

- The descriptor tables' ``rclk`` and ``wclk`` differ from the synthesised netlist. The clock tree
  stage takes the clock pins of the two tables off the net before building the tree, and hangs
  them afterwards on the nearest buffer named ``clkbuf_leaf_*``; that was a leaf of a walker's gated
  clock (``u_walk_gate.gated_clk`` of contexts 0 and 1), so the tables were clocked only while that
  walker's clock gate was open. Every bench run then failed on the final netlist (slots retired with
  none of their requests issued), while all pass on the synthesised one, and the power and IR
  checks, which need the workload's activity on the final netlist, could not run. The RTL
  comparison also found 653 registers and 28 macro inputs different from the RTL, among them the
  tables' clocks; the rest of that list was not analysed.
- Setup -51.1 ps at SS (141 endpoints, TNS -2.77 ns), from the sector generator's ``state_select``
  registers on the register tree to walker entries behind a bank's clock gate; hold -16.2 ps at SS
  and -44.4 ps at FF (from the partitions' ``credit_error`` outputs and the steering registers into
  the register tree, whose last two levels take up to 55 and 80 ps at FF).
- Clock slew 101 ps at TT on 37 of 6,845 pins (at most 60 ps). The routed register-tree nets
  detour: ``clknet_4_13_0_clk_regs`` drives seven leaf buffers 77 um apart in x and 9 um in y with
  272 um of wire, 143 um of it on M5.
- 237 pins over the 0.32 ns slew limit at SS (worst 0.466 ns).
- ``apb_paddr[1:0]`` unread (the byte offset inside a 32-bit register word) and a shift-mode
  reset crossing entry that matched nothing: both were faults of the sign-off configuration, fixed
  in baf1c69.

Flat timing (``make flat-timing``, the routed netlists and SPEF of both levels, four sessions of
about 3.5 minutes and 2.4 GB each) on the same layout:

=====  =====  ==========  ==========  =========  ==========
corner mode   setup WNS   setup TNS   hold WNS   hold TNS
=====  =====  ==========  ==========  =========  ==========
slow   func   -51.1 ps    -2,768 ps   -16.8 ps   -186 ps
slow   shift  +768.3 ps   0           -16.2 ps   -161 ps
fast   func   +289.3 ps   0           -44.4 ps   -3,508 ps
fast   shift  +1016.5 ps  0           -44.4 ps   -3,402 ps
=====  =====  ==========  ==========  =========  ==========

Inside the four instances the flat setup slack is +106.9 ps, as alone, and hold +1.5 to +2.8 ps
(-11.7 ps alone at FF, with the partition's own clock arrival at its pin). The port budget table
(Port budgets, written by ``make cri_part-budget``) now gives each port group's flat slacks; the
credits inputs miss hold by 22 to 34 ps in every instance, and requests, configuration and the busy
and status outputs miss by up to 28 ps in some.

ECO of the routed top, first try
--------------------------------

``make cri_top-eco`` (baf1c69, 8 threads) moved the four table clock pins to the nearest leaves of
the ungated register tree (``clknet_leaf_0_clk_regs`` and ``clknet_leaf_12_clk_regs``). With the
tables on the later register tree, setup read -88.5 ps (TNS -10.4 ns). Slew and load repair (30%
margin) left 3 slew misses of 259; setup repair reached +10.1 ps; hold repair (15 ps margin) met
2,127 endpoints and reached +15.0 ps with 2,785 buffers, without the churn seen against the global
routes. 3,506 cells were new, resized or moved, and 6,978 nets lost their wires; 49,005 kept theirs
and their old guides. Global routing of the changed nets left 257 overflows (202,290 um). The
detailed route's first pass stood at 12,962 violations at 30% after 20 minutes, 23.2 GB; it would
not have ended within the session, and was stopped. The top's GDS and sign-off above are those of
the routed database before the ECO.
