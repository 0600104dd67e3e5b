Top: slew, clock slew and port skew
===================================

The routed top of 8c6a4ba signed off with 46 pins over the 0.32 ns slew limit at SS (worst 0.394
ns), 89.2 ps of clock slew at TT on 13 pins (limit 60) and 67.2 ps of port skew at SS on
``u_retire.retire_valid`` (limit 62.5). These probes read that layout: its routed database, the
sign-off's own SS and FF SPEF, and its clock tree and global routing stages run again as they
were. The probe scripts are not part of the flow; the fixes that follow from them are (1cd39f4).

Clock: the trunk before the leaves
----------------------------------

The leaves that broke the limits hang on one trunk net, ``clknet_2_1__leaf_clk_regs``: a BUFx12
driving nine leaf buffers across 123 um of the west end. The tree builder buffers clock wires only
past 151 um (RSZ-0058), so it was left whole.

=========================================  ==================  ==================
At SS                                      tree estimate       routed, sign-off
=========================================  ==================  ==================
input slew, ``clkbuf_leaf_4_clk_regs``     133.0 ps            207.7 ps
input slew, ``clkbuf_leaf_2_clk_regs``     131.2 ps            204.6 ps
input slew, ``clkbuf_leaf_3_clk_regs``     103.1 ps            172.3 ps
clock buffer inputs over 100 ps            8                   -
=========================================  ==================  ==================

Behind such an input a leaf buffer is slow and its edge is slow: the 28 registers of leaf 4,
``retire_valid`` among them, arrived at 601 to 608 ps routed, 80 ps after the leaf buffer's input,
and the registers of leaves 2 and 3 read up to 98 ps of clock slew at SS.

What was tried on the tree stage's input (5_place of 8c6a4ba), read on the placement estimate:

==============================================  ==========================  ===================
Tree                                            worst clock buffer input    buffers added
==============================================  ==========================  ===================
as built (stage of 8c6a4ba)                     134.4 ps                    -
``clock_tree_synthesis -repair_clock_nets``     134.4 ps                    0
``-distance_between_buffers 60``                129.8 ps                    -
``repair_clock_nets`` after the tree, 151 um    133.0 ps                    0
``repair_clock_nets -max_wire_length 60``       65.8 ps                     23 in 10 nets
``repair_clock_nets -max_wire_length 45``       49.3 ps                     47 in 22 nets
==============================================  ==========================  ===================

At 60 um the registers' mean arrival rose 8.3 ps and ``retire_valid`` moved 2 ps earlier, 10 ps
closer to the mean; at 45 um the mean rose 11.6 ps. The flow takes 60 um
(flow/cri_top/clock.tcl).

Clock: leaves
-------------

Against the routed sign-off, the tree's estimate of the slew at the registers' clock pins was
right at the median (routed 1.05 times the estimate, 1.13 at the 90th percentile), but a leaf of
30 walker registers read 64.9 ps already on the estimate, and the sector generator's
``load_slot_q[4]``, 40 um from its leaf buffer, read 32.9 ps estimated and 98.1 ps routed. The
clock tree stage now splits a leaf whose estimate reads over 50 ps at SS at a register, or whose
buffer stands over 25 um from one of its registers: a second buffer of the same kind, driven from
the same net, takes the farther half from its centroid. On 8c6a4ba's placement that split 73
leaves; the tree stage then read setup -7.2 ps and hold +3.3 ps (it read -36.9 ps and +5.2 ps).
After global routing, on the placement estimate, no register reads over 48.5 ps and no clock
buffer input over 72.9 ps.

Data slew
---------

Routed against the global routes' estimate over all 132,643 input pins (SS and FF, the larger):
1.04 times at the median, 1.58 at the 99th percentile, 3.97 at most. The 46 pins of the sign-off
had estimates of 93 to 271 ps. ``net4341`` (a BUFx2 to eight mask register inputs, 65 um across)
reads 117 ps on the placement estimate, 171 ps on the global routes and 394 ps routed; its routed
wire is 162 um long with 168 vias (M3 52 um, M4 35 um, M5 32 um), against 126 um of guides, and
its driver's own output reads 240 ps.

A slew margin cannot reach such pins without buffering most of the design: one that caught all 46
would repair every pin estimated over 93 ps. Global routing's margin goes from 20% to 40%, which
covers the 99th percentile (the repair then put 590 buffers in 317 nets and resized 179 cells; setup
+47.8 ps and hold +8.6 ps after global routing, on 8c6a4ba's placement with the new tree). The
setup stage on the extracted route then gives each net over the limit the fastest flavour of its
driver, which moves no wire (flow/lib/vt_setup.tcl): on the routed top of 8c6a4ba it took the
flow's count from 52 pins to 26 with 16 swaps, and on the sign-off's SPEF the same swaps took 46
to 26 (worst 0.373 ns). The rest needs wire: an ECO route of the top costs a full detailed route
(about 95 minutes, runs record Both levels on the 52% outline).

Abstract against flat
---------------------

``make abstract-timing`` times the top on the routed partition's views with the same port groups
as the flat run, and ``scripts/compare_abstract.py`` sets each group's worst slack against the
flat run's. On the layout of 8c6a4ba (top) and accb2bb (partition), with the flat run of the same
layout:

- Overall the views give what the top's sign-off gives: setup +5.6 ps at SS, hold +5.2 ps at FF.
- Setup: the views read up to 103 ps more slack on input groups (broadcasts), and 13.6 ps less on
  outputs (issue events). The input difference is the path inside the partition from its pin to
  its first register, which the view's setup arc models without the 5% derate.
- Hold: the views read up to 27.2 ps more slack at the credit inputs (+19.4 ps against -7.8 ps on
  ``u_part_se``), 15 ps at requests and configuration. On the credit path 10.2 ps come from the
  port budget's reference: flat, the SDC takes the mean clock arrival over all 14,389 registers
  (289.1 ps at FF), the top alone over its own 6,229 (299.1 ps). The other 16.7 ps are in the view:
  its hold arc at ``chan_credit[2]`` is 137.1 ps, where flat timing needs 153.8 ps from the clock
  pin (the capture register's clock 188.1 ps after the pin with the 5% late derate, hold 4.6 ps,
  the pin-to-register data 38.9 ps). write_timing_model applies no timing derate: a view written
  with the clock's early derate at 1.05 or at 0.95 had the same arcs to the last digit.

This is larger than the 5 ps margin that the final budgets take (document Port budgets), so it
is a finding against the views. Fix (flow/lib/views.tcl): after write_timing_model, each input's
setup and hold arcs are measured again in the same session with the block's derates, as paths from
the pin launched at the clock edge, with the clock uncertainty set to 0 since the level above adds
its own. On the same routed partition this raised every input arc by 9.4 to 13.4 ps (1,200 arcs a
view), and against the same flat run:

=========================  =======================  =======================
hold, worst instance       views before             views measured again
=========================  =======================  =======================
credits                    +27.2 ps over flat       +16.7 ps over flat
requests                   +14.9 ps                 +2.6 ps
configuration              +15.0 ps                 +3.3 ps
scan (input)               +10.9 ps                 +0.8 ps
broadcasts                 -7.8 ps                  -19.6 ps
resets                     -4.4 ps                  -16.5 ps
=========================  =======================  =======================

Of the 16.7 ps left at the credits, 10.2 ps are the budget reference (flat timing's choice, not
the view's), and the rest is the partition clock pin's slew, which the view takes as 0 and the
routed top gives as 44.6 ps at FF. On input setup the views still read 16 to 84 ps more slack than
flat, with at least 460 ps to spare on every group. Outputs were not changed: their hold reads
within 1.3 ps of flat once the reference is taken out. The views in the sign-off of this session's
clean run were written before this fix.
