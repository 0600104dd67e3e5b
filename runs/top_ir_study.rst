Top: static IR drop study
=========================

The top's grid (flow/cri_top/pdn.tcl at 382d9a3) was rebuilt with ``pdngen -ripup`` on copies of
the placed top, and the drop read with ``analyze_power_grid -vsrc`` fed only at the 28 VDD and 18 VSS
M9 points that sign-off uses. The corner is typical (0.70 V). M1 to M7 take the platform's
resistances and M8 and M9 0.4 ohm a square (``set_layer_rc -resistance 0.01``), as sign-off reads
them. Each partition enters as its own placed power (11.05 mW, four queue macros at 1.0 mW
included) and each descriptor macro at 0.6 mW. The design case propagates an activity of 0.2 from
the inputs (82.6 mW in all). The placement stage's earlier 3.83% and 4.27% were at the slow
corner, with lower M8 and M9 resistances and feed points of the tool's own choosing.

=========================================  ==============  =============  =======  =======
grid                                       M8 and M9       spine M5       VDD      VSS
=========================================  ==============  =============  =======  =======
as built (1.6 um straps at 8 um)           1.6 / 8 um      0.12 / 2.16    1.59%    1.89%
wider mesh                                 2.0 / 8 um      0.12 / 2.16    1.49%    1.74%
mesh at 40/7 um                            1.84 / 5.71 um  0.12 / 2.16    1.45%    1.74%
mesh at 40/7 um, M5 at half pitch          1.84 / 5.71 um  0.12 / 1.08    1.11%    1.41%
wider mesh, M5 at half pitch               2.0 / 8 um      0.12 / 1.08    1.14%    1.43%
=========================================  ==============  =============  =======  =======

The mesh is not what limits the drop. With M8 and M9 at no resistance the grid as built still
drops 1.09% on VSS. The spine's M2 to M5 via stacks are one cut wide on 0.018 um rails, and halving
the M5 pitch gave the largest single gain. With a uniform activity of 0.2 on every net (51.8 mW)
the grid as built reads 1.01% and 1.52%. The partition alone, fed over its M6 pins, drops 0.57%
(VDD) and 0.60% (VSS) against its 1.0% share.

The grid as built meets the top's 2.0% share in this estimate, with little margin on VSS, and the
first full pass keeps it. The half-pitch M5 straps cost about twice the spine's M5 power tracks and
have not been routed or checked against the rules, so they are the step to take if sign-off's
workload power reads higher.

Bumps as pads
-------------

Sign-off on the routed top (ab4fa99's layout, runs/top_second_route.rst) read 2.04% on VDD and
2.40% on VSS with each bump given as one M9 point. The largest currents then ran in the M8 and M9
segments next to those points (5.6 mA in one M8 segment beside the VSS point at (160, 160) um),
so the drop near each point was set by how the model fed one strap at one via stack. A bump is a
pad that lands on every M9 strap of its rail under it. scripts/bump_sources.py now writes, for
each bump, points every 2 um along the straps of its rail under a 16 um pad (three straps; the
straps over the notch's columns stop at the last M8 strap clear of it), and counts every bump
whose centre is on the die and outside the notch, as the VDD grid already did (the VSS row at
y = 200 um, 1.4 um inside the north edge, had been left out).

``signoff run signoff/cri_top.toml --only ir`` on the same layout and workload power:

=======  =====================  =====================
rail     one point a bump       16 um pads
=======  =====================  =====================
VDD      2.04% (14.3 mV)        1.23% (8.6 mV)
VSS      2.40% (16.8 mV)        1.48% (10.4 mV)
=======  =====================  =====================

Both are within the top's 2.0% share. The worst points are still at the partitions' supply pins
(u_part_ne for VDD, u_part_sw for VSS).
