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
