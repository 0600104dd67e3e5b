Views with the clock pin's slew: make signoff from a clean checkout of d430420
================================================================================

Why
---

On the signed-off layout of 1cd39f4 (run record make signoff from a clean checkout) flat timing
missed hold at ``u_part_se``'s configuration inputs (-9.1 ps at FF) and credits (-0.2 ps). Timed
on the partition's views as the top's sign-off times it, the credits read +14.3 ps, so the top's
hold repair had nothing to mend there. Two causes were measured on that layout:

- The views were written with the clock pin driven by a step, while the top delivers a slow edge:
  the partition clock pins read up to 64.5 ps of slew at SS, 53.8 ps at TT and 49.3 ps at FF
  (``u_part_se``, on a leaf buffer 15 ps of wire away). The first clock buffers inside the
  partition are slower with that edge, and the view did not know it.
- The port budgets count from the register nearest the mean clock arrival (the sign-off
  command's ``at_mean_arrival``). Flat, the mean is over the registers of both levels (285.3 ps at
  FF); the top alone sees only its own (293.8 ps). An input port's data therefore arrives 8.5 ps
  earlier in flat timing than in the top's own timing.

Changes (d430420)
-----------------

- flow/lib/views.tcl: each corner's view is written with the clock pin's input transition at the
  worst measured partition pin slew of that corner (64.5, 53.8, 49.3 ps). Against the views
  written at a step from the same routed block, every input hold arc grew by 9.25 ps at FF and
  17.70 ps at SS, every input setup arc shrank by 8.40 ps and 16.03 ps, and the clock tree paths
  (the insertion delay the top balances) grew by 9.67 to 11.76 ps at FF and 17.43 to 18.95 ps at
  SS (1,200 input arcs measured again in each view, as before).
- flow/cri_top/setup.tcl and flow/lib/openroad.tcl: the top's flow repairs hold at the four
  partition clock pins with 18 ps of uncertainty (the SDC's 8 ps and 10 ps for the reference
  difference); sign-off and the flow's final report read the SDC alone. On the routed top of
  1cd39f4 with the new fast view, 31 partition pins read under 20 ps of hold (credit limits 16,
  write valids 6, credits 6, write data 3), so the margin costs a few dozen buffers there.

The run
-------

``make signoff`` on a clean clone of d430420 with an empty build area, started 2026-12-24
16:35:07 UTC, ended 20:38:55 UTC: 14,628 s (4 h 4 min), "22 passed, 1 failed". Every layout step
and every own check passed; the top's sign-off failed (below). ``make check-flat`` was added after
this commit (ab12f55) and was run by hand on the run's flat result.

=================  =====================================================================  ========
Stage              Result                                                                  Time
=================  =====================================================================  ========
partition          first route 6,453, 1,620, 1,597, 38, 9, 4, 4, 0 violations (8 passes);  8,910 s
8_droute           ECO round: 678 new, resized or moved cells, 1,379 changed nets; its
                   route 14,682, 3,564, 2,741, 1,463, 1,006, 856, 722, 683, 522, 458, 310,
                   177, 19, 13, 11, 11, 0 (17 passes)
partition 8_hold   hold -5.9 ps, one swap by threshold voltage, +2.7 ps; setup +97.5 ps    35 s
partition layout   the same figures, pass for pass, as the run on 1cd39f4: the partition's  9,111 s
                   flow did not change, only its views
top 6_cts          clock wires over 60 um: 21 buffers in 10 nets; 53 leaves split         758 s
top 7_groute       hold repair to its 1% buffer bound (547 buffers), then 684 and 4        748 s
                   endpoints buffered at their pins; setup +49.8 ps, hold +9.85 ps with
                   18 ps at the partition clock pins
top 8_droute       9 passes: 37,029, 11,769, 10,268, 1,124, 137, 29, 24, 24, 0             5,676 s
top 8_setup        setup +1.6 -> +7.0 ps (2 swaps); slew 42 pins over the limit, 35 after  -
                   4 driver swaps
top 8_hold         hold -20.0 -> -13.0 ps in the flow's terms (18 ps at the partition       -
                   pins), 141 swaps
top to its route   synthesis to detailed route beside the partition's route                7,904 s
=================  =====================================================================  ========

Sign-off
--------

==========================================  ===================  =========================
make signoff, layout of d430420             cri_part             cri_top
==========================================  ===================  =========================
verdict                                     SIGNOFF PASS, 28     SIGNOFF FAIL, 27 passed;
                                            passed (866 s)       failed slack, electrical
                                                                 (1,391 s)
setup, worst corner (SS)                    +97.5 ps             +7.0 ps
hold, worst corner (FF)                     +2.7 ps              -3.0 ps on 2 endpoints
slew, pins over 0.32 ns                     0                    32 at SS (worst 0.4523
                                                                 ns), 30 at TT, 34 at FF
clock latency, mean at SS                   296.8 ps             522.0 ps (was 498.8)
clock skew, port skew at SS                 81.3 ps, 45.2 ps     130.4 ps, 42.1 ps
clock slew at TT                            17.1 ps              47.1 ps
static IR drop                              0.70%                1.20%
power                                       24.37 mW             116.30 mW
placed cells                                16,405               53,112
levels, record                              -, pass              pass, pass
==========================================  ===================  =========================

With the two misses listed in signoff/pending (rows ``cri_top:slack`` and ``cri_top:electrical``),
``signoff run signoff/cri_top.toml --record`` on the same layout read SIGNOFF OPEN, 26 passed,
levels included, and wrote the top's figures to runs/signoff.csv.

The top's hold miss. Both endpoints are ``u_part_se/credit_limit[4]``, from
``u_spine.u_steer.part_credit_limit[76]`` and ``[77]`` through one INVx1: the register's clock
arrives at 257.2 ps at FF on the ungated register tree, the partition's pin at 132.0 ps, and the
view's hold arc is 170.2 ps, the partition's clock tree with the pin's slew included. Global routing left
the top at +9.85 ps with the 18 ps uncertainty, so this path had at least 19.9 ps of hold on the
SDC's terms there; routed and extracted it read -20.0 ps in the flow's terms, 30 ps less. The hold
ECO by threshold voltage took the launching register to its slowest flavour (-12.7 ps) and found
nothing else to slow: the inverter is already R. A hold buffer needs a route, and the top has no
ECO route (the ECO round's second route is not incremental; README, Open). Why the routed path lost 30 ps against the global
route's estimate is not yet found.

The top's slew miss. All 32 pins at SS lie on four nets whose drivers have stood far from their
loads since placement: ``place5459`` (BUFx3, 30 loads 40 to 54 um away, 0.358 ns at worst),
``place4087`` (BUFx2, one load 96 um away, 0.452 ns), ``place5731`` (one load 112 um away,
0.332 ns) and ``load_slew128`` (three pins, 0.322 ns). Global routing's repair, with its 40%
margin on the estimate, left them; the setup stage's driver swaps can only take a driver to its
fastest flavour, and all four drivers are SL after them. The run on 1cd39f4 had five such pins, all
mended by driver swaps. Buffering them needs the route that the top's ECO lacks, or a maximum
wire length in the repairs before the route.

Flat timing
-----------

``make flat-timing`` on the run's layout (both levels' netlists and SPEF, four sessions):

==========  ============  ===========
session     setup WNS     hold WNS
==========  ============  ===========
slow func   +4.3 ps       +6.2 ps
slow shift  +780.4 ps     +9.2 ps
fast func   +283.1 ps     -2.6 ps
fast shift  +1,006.5 ps   +1.0 ps
==========  ============  ===========

Every port group on every instance meets setup and hold, and so does each partition inside:
credits at least +10.1 ps (``u_part_se``; it was -0.2 ps), configuration at least +2.9 ps
(``u_part_se``; it was -9.1 ps), requests +26.4 ps, the partitions' own worst hold +1.0 ps. The
views' changes closed the partition inputs: the configuration path that the top's sign-off reads
at -3.0 ps reads +2.9 ps flat, so the views are now on the safe side there by 5.9 ps.

``make check-flat`` fails it with one miss, the functional hold WNS of -2.6 ps at FF. Its paths
(listed by an sta session on the same inputs) are six, all from the top's own input ports:
``desc_valid`` and ``desc_data`` into ``u_spine.u_intake`` (``used_q[1]`` -2.6 ps,
``input_desc_q[26]`` -1.3, ``[110]`` -1.0, ``[100]`` -0.5) and a scan input to
``u_spine.u_steer.g_bank[2].g_chan[0].data_q[55]/SI`` (-1.2 ps). These are the reference
difference at the top's own inputs: the reference pin arrives at 276.5 ps flat, and the top's
hold ECO brought the same paths to about +10 ps on its own reference. The flow's 10 ps covers the
partition clock pins but not the top's input ports.

What follows
------------

- The top's input ports need the same 10 ps in the flow's hold repair as the partition pins. A
  trial of the global routing stage on this run's clock tree database, with a second minimum
  input delay 10 ps earlier on every ``clk`` input port in the flow's constraints only (164
  ports; with ``-add_delay`` the earlier one sets hold and setup stays as it was, checked on the
  routed top: ``used_q[1]`` +10.8 -> +0.8 ps, setup from ``desc_valid`` unchanged), reached hold
  +8.9 ps in the flow's terms but setup only +19.5 ps against the stage's 50 ps margin (+49.8 ps
  in the run): the hold repair put two buffers (``hold13892``, ``hold13893``) on ``desc_valid``'s
  shared net, in front of the intake's ``desc_slot`` registers, whose setup is the top's tightest
  input path. The route costs the top about 43 ps of setup (+49.8 ps at global routing, +7.0 ps
  signed off), so that trial was not committed. The margin has to reach the short endpoints at
  their own pins (``used_q``, ``input_desc_q``), not the shared net.
- A top ECO that can route, or buffering long nets before the route, for the slew
  pins; and the cause of the 30 ps that the credit limit path lost between global and detailed
  routing.
- Release 1.0 waits for a layout where both levels pass and the flat check passes.
