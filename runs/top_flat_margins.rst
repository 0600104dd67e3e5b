Top of 9fbd694: flow margins for flat timing
============================================

The top of f9ece39 (flow of af82bda) met setup and hold at its own sign-off, but flat timing of
both levels missed hold at FF in three places: -11.0 ps from ``desc_valid`` into the intake, -10.8
and -10.3 ps from two partitions' ``credit_error`` outputs into the steer, and in shift mode -43.4
ps (-60.1 ps at SS) from ``scan_en`` to ``clk``'s clock gates. Fourteen pins also read over the
slew limit at SS. The RTL of 9fbd694 changes only ``cri_cfg_sync``, so the partition keeps its
layout and the top is built again from synthesis with the flow of 65bc777.

Causes
------

* Inputs. Flat timing takes the port budgets' reference, the register nearest the mean clock
  arrival, over both levels. The partitions' registers are clocked earlier than the spine's (mean
  282 ps against 334.6 ps at FF, 464 against 566 ps at SS on f9ece39's layout), so the reference
  is 29.7 ps earlier flat at FF, and every input port's data with it.
* Partition outputs. The views give the output arcs from the partition's clock pin, but not the
  skew between the launching register inside and the spine leaf that captures. ``credit_error``
  is captured on a late leaf (595.7 ps at SS).
* Shift. In shift mode the tester launches ``scan_en`` against ``pclk``'s reference register as
  well, which the clock reaches at 154.5 ps at FF, while ``clk``'s gates in the spine hang on the
  partition-balancing delay chains (324 ps at FF). The flow read ``scan_en`` with a hold false
  path, so nothing ever repaired it.

Changes (65bc777)
-----------------

The flow reads flow/cri_top/func_flow.sdc, the functional SDC plus three margins (sign-off and
the final report read the SDC alone): the core inputs' hold from 35 ps earlier; 28 ps of hold
uncertainty at the 240 spine registers that capture partition outputs; and ``scan_en`` freed,
its hold timed at the same edge (``-end`` multicycle, since the default ``-start`` one read -19 ns
into ``pclk``'s gates), launched as well on a virtual clock in step with ``clk`` at the ``pclk``
reference's FF arrival (174.8 ps on the old layout's global routes), with the scan flops' SE pins
excluded. On the previous top's 7_groute database, hold repair with these margins found 243
endpoints and added 191 cells, with setup from +25.5 to +13.4 ps.

Global routing buffers wires over 100 um and, when the last incremental route leaves detoured
nets, repairs slew, setup and hold on them before one more incremental route. A first try at 60 um
put 2,962 buffers into 1,813 nets, and without the timing repairs after the detour step the
incremental route took ten scan hops from the intake to -21.9 ps of hold; both were changed before
the run below. The hold endpoint rounds of flow/cri_top/hold.tcl no longer buffer an endpoint with
less than 50 ps of setup slack: two BUFx2 at ``u_spine.u_intake.desc_slot[0]`` had taken its setup
to -35.1 ps.

Run
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - 6_cts
     - 315 s. Setup -35.9 ps, hold -32.5 ps with the margins (the repair stops at paths from
       ``desc_valid`` whose setup slack, 20.8 ps at SS, can't take a delay cell: the intake's leaf
       comes 103 ps after the reference at FF and level with it at SS)
   * - 7_groute
     - 1,192 s. 5 detoured nets after the repairs, 126 buffers in 107 nets on the detour step, 2
       left. Setup +30.8 ps, hold -7.4 ps with the margins (``desc_slot[0]``, the input margin)
   * - 8_droute
     - 38,437, 11,748, 10,031, 1,232, 458, 292, 241, 181, 152, 119, 72, 42, 34, 32, 32, 29, 29,
       24, then 4 and 3 from the 14th
       pass on, about 40 s a pass (the stubborn-tile passes up to 24 min), and still 3 (two on M2,
       one on M4) when it was stopped in its 44th pass. Its markers were never written out

Not done
--------

The route above was stopped, so the stages after it, the top's sign-off, the flat run and
``make check-flat`` were never run on the top of 9fbd694. The margins were first seen on a routed
layout with the RTL of af9a171 (run record Top of af9a171: the layout of the configuration
mends). The routed first pass had 38,437 violations against 35,791 on
f9ece39's top, and the route needed many more passes at the end, with the extra hold and wire
buffers; where its last violations sit was not read.
