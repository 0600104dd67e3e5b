The top's hold repair with the kit's delay cells
================================================

The top of f9ece39 did not finish its detailed route with the flow of 53e27b9: 1,069 violations
were left after seven passes of up to 25 minutes (record Four RTL mends and their layout). This
record finds where they lay and what put them there, and the change to the top's hold repair that
followed.

Where the route failed
----------------------

The same detailed route was run again outside the flow from the same ``7_groute.odb`` (12 threads,
``-drc_report_iter_step 1``), only to write a report after each pass, and counted in 10 um bins.
It reached the same counts (40,950 after the first pass, 14,135 and 11,922 after the next two) and
was stopped in its fourth pass. After the router's second optimisation iteration (its third pass)
the bins with the most violations were::

    bin (um)        x 0-10,  y 120-130   1,053 violations
                    x 10-20, y 120-130     593
                    x 0-10,  y 130-140     437
                    next: the corridor's edges under u_part_nw and over u_part_sw (x 30-50,
                    y 70 and 130), 150 to 350 each

The corner at x 0 to 20 um, y 110 to 137 um lies between the west edge, where the descriptor and
APB ports enter, and ``u_part_nw``'s lower edge. It holds the intake's queue (the 32 entries'
slot numbers, each written from nets of 30 to 40 loads), the steer's allocation registers and the
APB read data. The nets with most violations there were the queue's write nets (``net5299``,
``net5285``, ``net5287``) and their select logic (``net5429``, ``net5250``); a third of all the
violations there were spacing to the supply rails (VSS 283, VDD 224).

A count of the cells in 10 um bins over the same database:

.. list-table::
   :header-rows: 1

   * - 7_groute of
     - hold cells
     - within 20 um of the west edge
     - of them on desc_data
     - most crowded bin
     - most pins in a bin
   * - 53e27b9 (BUFx2 only)
     - 7,294
     - 2,449
     - 592
     - 86.0% (x 10-20, y 120-130)
     - 3,671
   * - this change (HB4xp67 in hold repair)
     - 3,472
     - 1,036
     - 229
     - 82.0% (x 0-10, y 110-120)
     - 3,030

The hold cells are the cause that the flow controls: about five BUFx2 on each ``desc_data``
input and six or seven on each of many hops out of the intake's input registers
(``input_desc_q``), whose clock passes the intake's input gate. On one such scan hop, from
``u_intake.input_desc_q[41]`` to ``u_intake.used_q[14]``/SI, the launching clock came 68 ps
before the capturing one at FF (placement parasitics), and six BUFx2 stood in a row.

The change
----------

The flow bars every ``*xp*`` cell, and with them the kit's delay cells. HB4xp67 in RVT gives
about 36 ps at FF (a fanout of one) on 0.102 um², against BUFx2's 13 ps on 0.073 um², so a hold
path takes about a third of the cells and pins. The top's hold repair, in the clock tree stage
and at global routing, now may use HB1xp67 to HB4xp67 in RVT (``flow/cri_top/hold_cells.tcl``);
every other step keeps them barred, and the partition's flow is unchanged. The repair picks
HB4xp67.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - 53e27b9
     - this change
   * - 6_cts hold cells
     - -
     - 3,025 HB4xp67, hold +4.8 ps, setup -10.3 ps; 552 s
   * - 7_groute hold repair
     - 568 buffers to the 1% bound (-43.3 ps), then 675, 44 and 14 endpoint buffers
     - 236 buffers, +10.0 ps (the margin); no endpoint round
   * - 7_groute setup
     - +41.4 ps
     - +8.6 ps
   * - 7_groute wire length
     - 650,818 um
     - 632,883 um
   * - 7_groute time
     - 1,090 s
     - 1,468 s (beside the route above)

Setup fell to +8.6 ps because a delay cell can sit on a long path as well as a short one: the
worst path, from a walker's ``length_q[5]`` to its ``count_q[3]``, starts with ``hold11109``
(HB4xp67, 118 ps at SS), which a scan hop from the same register needs.

The partition's early and routed views
--------------------------------------

The top was built to global routing on the views of the globally routed partition
(``views_early``) and timed on the routed partition's views only from its setup stage on. On
d430420's layout, hold at the credit inputs went from +9.85 ps at global routing (with the flow's
18 ps at the partition clock pins) to -20.0 ps at the hold stage, for a cause not then found
(record Release attempt). The two sets of views of the partition of f9ece39 (the same LEF) differ
so, at FF, the routed view less the early one:

.. list-table::
   :header-rows: 1

   * - Arc
     - Pins
     - Difference (ps): least, median, most
   * - clock pin, max_clock_tree_path
     - 1
     - +35.8 (189.3 to 225.2)
   * - clock pin, min_clock_tree_path
     - 1
     - +5.1
   * - hold, credit_limit
     - 24
     - +14.6, +30.6, +33.2
   * - hold, wr_valid
     - 4
     - +15.6, +30.0, +32.6
   * - hold, wr_data
     - 256
     - -58.2, +24.2, +33.9
   * - clock to output, slot_busy
     - 32
     - +16.2, +38.5, +43.3
   * - clock to output, chan_data
     - 256
     - +11.4, +19.1, +33.7

Once routed, the partition's clock reaches its registers later, and its input hold arcs and its
clock-to-output arcs grow by about as much. A top whose tree and hold repair work on the early
views therefore loses up to about 30 ps of hold at the partition's inputs, more than the flow's
10 ps of extra margin there, and setup on the paths out of the partition. From this change on, the
top is placed on the early views (the LEF is the same), and its clock tree stage and global
routing read the routed views; ``make signoff`` places the top beside the partition's route and
runs the partition's sign-off beside the top's route.

Global routing on the routed views
----------------------------------

The first global routing on the routed views (7defa7a) repaired slew and setup as before (setup
+50.3 ps after its repair) and then hold (362 buffers, +10.0 ps), but the incremental route after
the hold buffers left setup at -398.3 ps. 428 nets had guides longer than three times their pins'
half perimeter plus 30 um: nets between pins 24 to 60 um apart on the corridor's upper edge,
x 3 to 63 um, y 125 to 136 um, drawn up to y = 202 um over ``u_part_nw`` (``_05812_``, from a
steer register's scan output to ``hold9169``: 1,292 ps on the HB4xp67). This is the failure of the
two global routing trials of the record Four RTL mends and their layout, where hold buffers also
came before the incremental route, and it is not caused by the views.

A first guard routed every net again whenever that count was not zero: the full route took setup
from -398.3 to +12.1 ps and hold to -17.1 ps, a second setup repair reached +51.0 ps, and its
incremental route left setup at +51.0 ps but hold at -17.1 ps, on a scan hop
(``u_steer.part_credit_limit[15]`` to ``g_bank[0].g_chan[2].data_q[55]``/SI) whose capture clock
the full route had drawn longer (``delaybuf_78_clk``, 36.3 ps against 14 to 15 for its neighbours).
That count also took in nets whose guides stay within their pins' box: 374 after the last route,
such as ``net5396`` (three loads, 12 x 12 um). Its detailed route was stopped at once.

The guard in the flow now counts a net as detoured when its guides reach more than 40 um beyond
its pins' box; the route above had one such net (53 um). With ten or more, it routes every net
again and repairs setup and then hold on the new routes before the last incremental route, up to
twice.

Detailed route
--------------

The detailed route of that global route (af82bda, 12 threads) converged in eight passes, 3,955 s
for the stage with fillers and the antenna check (0 antenna nets)::

    pass         0       1       2      3    4   5   6   7
    f9ece39      35,791  10,304  8,409  630  70  4   4   0     (this flow)
    f9ece39      40,950  14,135  11,922 2,749 1,608 1,321 1,069 stopped (53e27b9)
    d430420      37,029  11,769  10,268 1,124 137 29  24  24, 0 in pass 8

Its passes took 12 to 17 minutes while the violations were many, and the stage peaked at 23.9 GB.

Final stages and sign-off
-------------------------

``make cri_top-final`` then ran on the routed partition's views: the setup stage took setup from
+2.4 to +8.3 ps and 20 slew pins to 14 (5 driver swaps, 1 swap for setup), the hold stage took hold
from -8.9 to +4.6 ps in the flow's terms (143 swaps, the last a leaf clock buffer to SLVT), and the
final database has 51,587 placed cells, 7,842 of them SLVT. The stages from extraction to GDS took
374 s.

``signoff run signoff/cri_top.toml -j 12 --record`` on that layout (the partition's sign-off of
f9ece39, SIGNOFF PASS, is the level below) reads SIGNOFF OPEN, 28 passed, open: electrical; its
figures are recorded in runs/signoff.csv (a first run without ``--record`` failed only electrical
and the record of figures that the mended RTL moved: 45,617 synthesised cells against 43,633). It
found:

=================================  ==========================================================
setup, worst corner                +8.33 ps at SS (``u_sector_gen.state_select_q[0][1]`` to
                                   itself)
hold, worst corner                 +4.62 ps at FF (a scan hop into a walker's ``length_q[2]``)
slew                               14 pins over 0.32 ns at SS, worst 0.3986 ns; 7 at TT; 0 at FF
clock slew, port skew              49.4 ps at TT; clk 56.6 ps at SS, pclk 46.0 ps
IR drop (static)                   VDD 1.03%, VSS 1.20%
power (workload, TT)               116.5 mW
DRC, LVS, equivalence, bench       pass
=================================  ==========================================================

The 14 slew pins lie on three nets: ``_05431_``, the one net that global routing left detoured
(3 pins, up to 0.399 ns), and the nets of two placement buffers whose farthest loads stand 91 and
90 um away (``place4858``, 8 loads; ``place4429``, 5 loads). They are the rows
``cri_top:electrical:slew/*/SS`` and ``cri_top:electrical:slew/*/TT`` in signoff/pending. The hold
row of d430420's layout is gone: hold at the partition inputs now meets on this layout.

Own checks on the final databases
---------------------------------

=========================  ======  ===========================================================
check-slvt-top             pass    7,842 of 51,581 cells SLVT, 15.2%
cri_top-check-floorplan    pass    widest channel 9.936 um; chains 2,086, 2,086, 2,087, 618
test-check-floorplan-top   pass
scan-flush-top             pass    TRACE PASS, SHIFT PASS, 74 s
test-scan-flush-top        pass    after its mend (below); it failed first
flat-timing                pass    the four sessions ran, 497 s
check-flat                 fail    hold at FF, below
=========================  ======  ===========================================================

``test-scan-flush-top`` failed first, not because the flush missed a fault: it expected chain 18,
made one flop short, to read "2075 flops traced, 2076 stitched" and a best fit of 2075 edges at
parity 1, the figures of the RTL before the mends. The flush reported every damaged chain, with
chain 18 at 2,086 of 2,087 and a best fit of 2,086 edges at parity 0. The test now reads the
count from the trace, and requires one flop fewer than stitched and a shift fit of that many edges
at that count's parity (each scan flop gives QN); it passes.

Flat timing (both levels' routed netlists and SPEF) meets setup everywhere and every partition
inside, but misses hold at FF:

- functional mode: -11.0 ps from ``desc_valid`` to ``u_intake.used_q[12]``. The port budgets count
  from the register nearest the mean clock arrival, which flat timing takes over both levels'
  registers: 304.9 ps at FF, against 334.6 ps over the top's alone, so the input's data arrive
  29.7 ps earlier flat (8.5 ps on d430420's layout);
- -10.8 and -10.3 ps from ``u_part_sw``'s and ``u_part_nw``'s ``credit_error`` outputs into
  ``u_steer.credit_error``, and -0.5 ps from ``u_part_se``'s ``iss_slot[4]``;
- shift mode: -43.4 ps at FF (-60.1 ps at SS) from ``scan_en``, timed from ``pclk``, to clock gates'
  SE pins on ``clk``, a hold that the flow leaves to the tester.

The top's own sign-off meets hold on the same paths, since it times the partition through its
views and the ports from the top's own mean. These are the row ``flat`` in signoff/pending.

The comment at the head of ``flow/cri_top/hold_cells.tcl`` gives "up to 3,400 pins a bin" for the
west end; the most in a bin there was 3,671 (x 0 to 10, y 90 to 100 um). It is left as it is for
now, since that file is an input of the clock tree stage and a change would rebuild the top.
