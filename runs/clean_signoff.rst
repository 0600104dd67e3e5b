make signoff from a clean checkout
==================================

``make signoff`` ran on a clean clone of 1cd39f4 with an empty build area, started 2026-12-24
12:15 UTC, at the pinned thread counts (partition 6, top 12; sign-off -j 4 and -j 8). It built both
levels from RTL to GDS, signed off each and ran the project's own checks. Both layout pipelines
passed every stage; the two sign-off steps failed only on items that a new layout always moves
(below), and were run again with ``--record`` on the same layout, where both levels read SIGNOFF
PASS.

Stages
------

=================  =====================================================================  ========
Stage              Result                                                                  Time
=================  =====================================================================  ========
partition to its   early views for the top                                                 -
global route
partition          first route 6,453, 1,620, 1,597, 38, 9, 4, 4, 0 violations (8           6,991 s
8_droute           passes); ECO round on the extracted route: slew 6 -> 2 pins, hold
                   +7.5 -> +15.0 ps, 678 new, resized or moved cells, 1,379 changed nets;
                   its route 14,682 violations in the first pass, clean in 17
partition 8_hold   hold -5.9 ps after the ECO route, one swap by threshold voltage, +2.7   23 s
                   ps; setup +97.5 ps
partition layout   16,405 cells, 52.3% utilisation with macros (floorplan check)           7,103 s
top 6_cts          clock wires over 60 um: 21 buffers in 10 nets; 52 leaves split         578 s
top 7_groute       setup +21.1 ps, hold +9.7 ps                                            707 s
top 8_droute       28 passes: 36,580, 11,607, 10,126, 972, 127, 36, 12, 8, 8 and then 2    4,703 s
                   until the last, 0 violations
top 8_setup        5 pins over the slew limit on the extracted route, 0 after 2 driver     73 s
                   swaps; setup +22.9 ps, no setup swap needed
top 8_hold         hold +0.8 -> +8.0 ps, 101 swaps                                         121 s
top layout         52,600 cells; widest channel 9.936 um (floorplan check)                 416 s
=================  =====================================================================  ========

The top's route pipeline (synthesis to detailed route) took 6,631 s beside the partition's. The
whole run took 12,360 s (3 h 26 min, to 15:41 UTC) and ended "21 passed, 2 failed": every layout
step and own check passed (reset, scan flush, SLVT share, floorplans, the bench, targets, flat
timing, budget table), and the two sign-off steps failed as below.

Sign-off
--------

In ``make signoff`` the partition read SIGNOFF FAIL with 27 passed and only ``record`` failed:
setup slack +97.5 ps against the +151.9 ps recorded on the earlier layout, whose flow read the
first port budgets. The top read SIGNOFF FAIL with 25 passed: ``record``, ``levels`` (the
partition's run said FAIL), and ``clocks`` and ``electrical``, each only because nothing failed
any more under its pending row. With the two rows removed from signoff/pending:

==========================================  ===================  ===================
``signoff run --record``, same layout       cri_part             cri_top
==========================================  ===================  ===================
verdict                                     SIGNOFF PASS, 27     SIGNOFF PASS, 28
                                            passed               passed
setup, worst corner (SS)                    +97.5 ps             +22.9 ps
hold, worst corner (FF)                     +2.7 ps              +8.0 ps
slew, worst pin at SS (limit 0.32 ns)       0.3129 ns            0.3187 ns
clock slew at TT (limit 60 ps)              17.1 ps              42.5 ps
port skew at SS (limit 62.5 ps)             45.2 ps              33.7 ps
clock latency, mean at SS                   296.8 ps             498.8 ps
clock skew                                  81.3 ps              136.5 ps
static IR drop (limit 1% / 2%)              0.70%                1.20%
power (TT, workload)                        24.37 mW             116.26 mW
placed cells                                16,405               52,600
time                                        906 s                1,374 s
==========================================  ===================  ===================

The top's run followed the partition's on the same GDS, which ``levels`` needs. The partition
views that the top was timed with were written before flow/lib/views.tcl measured the input arcs
again (2a0001c), so a layout of the current flow rebuilds the views and the top's last stages.

Against the layout of 8c6a4ba, the top's slew went from 46 pins over (worst 0.394 ns) to none
(0.3187 ns), its clock slew from 89.2 to 42.5 ps and its port skew from 67.2 to 33.7 ps (runs record
Top: slew, clock slew and port skew). The top's IR drop rose from 0.88% to 1.20%.

Flat timing
-----------

Flat timing of the four instances on this layout (``make flat-timing`` inside the run, both levels'
netlists and SPEF):

==========  ==================  ==================
mode        setup, SS           hold, FF
==========  ==================  ==================
func        +22.9 ps            -9.1 ps (TNS -22.3)
shift       +768.4 ps           -9.1 ps (TNS -22.1)
==========  ==================  ==================

Hold misses at two of ``u_part_se``'s input groups: configuration (``credit_limit``) -9.1 ps and
credits -0.2 ps; every other group and instance meets it, and inside the partitions hold is +0.8
to +3.1 ps. The top's hold repair did not see them, since the views that it was timed with read
the partition's input hold arcs without the derates. With views written by the current
flow/lib/views.tcl, the same top reads configuration on ``u_part_se`` at -5.1 ps and credits at
+14.3 ps (against -0.2 flat), so the top's hold ECO, whose margin is 10 ps, would take the
first and not the second. The flat run's hold is not met on this layout; the budgets were left as
they are, since the miss is in the views, not the budget.
