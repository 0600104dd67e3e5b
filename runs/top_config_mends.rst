Top of af9a171: the layout of the configuration mends
=====================================================

The RTL of af9a171 carries every mend to the configuration copy, the retire pick and the partition
slices (f9ece39, 9fbd694, af9a171). Only the spine and ``cri_top`` changed since the partition's
layout of 1cd39f4, so the partition keeps its layout; its sign-off was run again on this RTL
(``signoff run signoff/cri_part.toml --record``): SIGNOFF PASS, 28 passed, with the same figures.
The top was built from synthesis, first with the flow of 879b5dc (65bc777's margins, and the top's
own detailed routing stage, which writes the router's markers every fourth pass), then from the
clock tree on with the flow of d8eaee3. All runs use 12 threads on this machine.

First route (flow of 879b5dc)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - 6_cts
     - 335 s. Setup -19.3 ps, TNS -67.2 ps, hold +7.8 ps at the flow's margins
   * - 7_groute
     - 573 s. No detoured net after the repairs; one gcell over capacity by one track (vertical,
       at 118.0, 67.3 um). Setup +7.2 ps, hold +8.5 ps at the flow's margins
   * - 8_droute
     - 4,266 s. 33,872, 10,085, 8,452, 674, 80, 10, 10 and 0 violations after passes 0 to 7; no
       antenna violation
   * - 8_setup to 9_gds
     - 379 s. Routed, functional mode, the SDC alone: setup +11.3 ps, hold +7.1 ps

Sign-off of that layout (``signoff run signoff/cri_top.toml -j 10 --record``): SIGNOFF FAIL, 26
passed. Setup +10.4 ps at SS (``desc_valid`` to ``u_intake.desc_slot[2]``) and hold +7.1 ps at FF
in both modes; no slew or capacitance pin over its limit at any corner (worst 0.276 ns at SS);
IR drop 1.04% on VDD and 1.20% on VSS; 116.4 mW on the workload at TT; mutants 29 of 30 (the
survivor inverts ``free[0]`` in the sector generator's idle-pair choice) and 20 of 20 in control
logic; lines 100% (732 of 732) and branches 98.4% (240 of 244, the four arms of
``cri_producer.sv`` that the verification document discusses). It failed on:

* clocks: port skew at SS 80.4 ps against 62.5 (44 of 179 port registers over; worst
  ``u_intake.input_valid_q`` at 617.1 ps against a mean of 536.7 ps); 62 ps at TT and 52 ps at FF
  passed. Clock slew at TT 63.1 ps against 60 on 7 pins, all on one walker leaf
  (``u_sector_gen.g_context[2].u_walker.row1_q[1]`` the worst).
* electrical: the two pending rows of the previous layout's slew misses had nothing left under
  them.
* levels: the partition's report predated the change to ``rtl/cri_cfg_sync.sv``, which the
  partition's sign-off reads too; run again, it passed.

``make flat-timing`` and ``make check-flat`` on the same layout: FLAT PASS. Setup +15.9 ps and
hold +7.5 ps at SS functional; +721.6 and +18.9 ps at SS in shift; +289.7 and +1.3 ps at FF
functional; +987.9 and +1.3 ps at FF in shift. ``make check-slvt-top`` on its final database: 7,643
of 51,100 cells SLVT (15.0%). ``make cri_top-check-floorplan``: passed, widest channel 9.936 um.

Causes
------

* Port skew. ``repair_clock_nets`` buffers the tree's long wires after the tree builder has
  balanced it. The ungated register tree's centre lies east of x = 90 um, and the leaf of the
  intake's port registers, at the west edge, hung behind three wire buffers (``max_length6451``,
  ``wire6449``, ``wire6448``) from a level-2 buffer 132 um east. On the clock tree stage's
  estimate five such branches at the west end came 52 to 91 ps over the mean of every ``clk``
  register at SS.
* Clock slew. The walker leaf that failed drives 30 registers within 19 x 13 um from a BUFx8; its
  estimate at SS was 49.9 ps, just under the 50 ps at which the flow split leaves, and it read
  73.4 ps at SS routed, 1.47 times the estimate.

Changes (d8eaee3)
-----------------

flow/cri_top/clock.tcl hangs the topmost wire buffer of every branch whose registers come more than
25 ps over the mean at SS on the tree net one, two or three levels further up, whichever brings
the registers below it nearest the mean, and splits leaves from 45 ps of estimated slew at SS
instead of 50. On the same placement the five branches went to -16 to +18 ps, the intake's port
registers to +6 to +36 ps and the retire outputs to +9 to +48 ps. The east leaves under the two
level-1 buffers came later as a side effect, up to +66 ps; no port register sits on them. The
split rule made 92 splits instead of 58.

Second route (flow of d8eaee3)
------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - 6_cts
     - 555 s. The five west branches hung higher (above). Setup -15.8 ps, TNS -33.2 ps, hold
       +8.5 ps at the flow's margins
   * - 7_groute
     - 433 s. No detoured net after the repairs; the same gcell one track over capacity. Setup
       +50.2 ps, hold +9.9 ps at the flow's margins
   * - 8_droute
     - 3,982 s. 34,372, 10,279, 8,331, 606, 68, 5, 3, 3 and 0 violations after passes 0 to 8; no
       antenna violation
   * - 8_setup to 9_gds
     - 378 s. Routed, functional mode, the SDC alone: setup +19.8 ps, hold +0.8 ps

Sign-off (``signoff run signoff/cri_top.toml -j 10 --record``, with the two slew rows removed
from signoff/pending): SIGNOFF PASS, 29 passed. Setup +19.8 ps at SS and hold +0.8 ps at FF in
both modes (``u_sector_gen.rank_q[0][3]`` to a walker's ``slot_q[4]``); port skew 39.6 ps at SS,
27.7 ps at TT and 22.0 ps at FF against 62.5 (worst ``u_intake.used_q[22]``, 0 of 179 port
registers over); clock slew 47.1 ps at TT, 0 of 6,877 pins over 60; no slew or capacitance pin
over its limit (worst 0.283 ns at SS); IR drop 1.04% on VDD and 1.20% on VSS; 116.5 mW on the
workload at TT; mutants 29 of 30 (the same survivor) and 20 of 20 in control logic; lines 100%
(732 of 732), branches 98.4% (240 of 244); 40,982 spine cells without buffers and ties (at most
42,000); the partition's report of the same RTL read as PASS by the levels check.

``make flat-timing`` and ``make check-flat``: FLAT PASS. Setup +19.8 ps and hold +5.7 ps at SS
functional; +716.0 and +18.8 ps at SS in shift; +279.3 and +0.8 ps at FF functional; +987.9 and
+0.8 ps at FF in shift. Every partition port group meets hold by at least 18.6 ps at FF in
functional mode (busy and status outputs of ``u_part_ne``), and each partition inside by at least
1.4 ps. The flat run takes the budget reference over both levels' registers (mean 496.2 ps at SS,
the top's own 539.1 ps).

Own checks on the final databases: ``make scan-flush-top`` (6,877 scan flops, trace and shift
pass) and ``make test-scan-flush-top`` (its bad chains fail), ``make check-slvt-top`` (7,663 of
51,151 cells SLVT, 15.0%), ``make cri_top-check-floorplan`` (widest channel 9.936 um) and
``make test-check-floorplan-top`` all pass.

Not done
--------

``make signoff`` from a clean checkout and ``signoff run --release`` have not been run with this
flow. The side effect of the branch rehanging on the east leaves has not been measured routed.
