Top: first ECO round on the routed top (in progress)
===================================================

The routed top of ab4fa99 (runs/top_second_route.rst) misses setup by 50.9 ps at SS (168
endpoints, the sector generator's ``state_select_q`` registers into the walker entries behind a
bank's clock gate, launched 555 ps into the register tree and captured at 449 ps), hold by 25.1 ps
at FF (238 endpoints, scan inputs of the intake queue from ``u_cfg_sync``), the clock slew limit on
14 pins and the data slew limit on 166 pins, and has one M6 short at ``u_part_nw``.

The clock slew misses are the 14 holding registers of the credit limits, in the channel between
the north partitions. Their pclk net runs from its buffer at (88.7, 126.6) um, 48.5 um of it on
M3 and 17.0 um on M4, and the registers read 79.5 ps at TT and 82.8 ps at SS. flow/cri_top/eco.tcl
now gives every clock net whose register, clock gate or macro pins are over 60 ps at the slow
corner a buffer of its driver's kind halfway to them. Buffer pins inside the tree are left alone,
since sign-off judges the sinks: counted with them, 22 nets were over, among them trunk nets with
buffer inputs up to 141 ps, and buffering those would have moved whole subtrees.

``make cri_top-eco`` (12 threads) timed on the routed partition's views (``ECO_BLOCK_VIEWS``), with
the changed nets, the nets still over the slew limit and the nets of the detailed route's one
violation on box guides from M1 to M7:

=====================================  ========  ========  ========  ==============
step                                   setup     TNS       hold      slew misses
=====================================  ========  ========  ========  ==============
before the ECO                         -50.9     -2,858    -25.1     172
5 clock nets split                     -50.9     -2,858    -25.1     172
slew and load repair (348 buffers)     -43.9     -1,895    -25.1     1
setup repair (62 resized)              +12.5     0         -25.1     1
hold repair (813 buffers)              +12.9     0         +8.0      1
=====================================  ========  ========  ========  ==============

(ps; the flow's slow and fast corners.) A trial with the partition's hold margin of 15 ps drew
2,644 hold buffers for 2,152 endpoints, and 6,640 changed nets; the top's margin is 8 ps
(``ECO_HOLD_MARGIN``), since there the flow's hold read as sign-off's (-25.1 ps at FF in both).
With it, 1,453 cells are new or resized and 3,062 nets changed; 50,589 keep their wires and guides.

The detailed route started with about 13,200 violations in its first pass and had not ended when
this record was written, so the top's final stage still reads 8_droute, and the top's sign-off
figures are those of runs/top_second_route.rst.
