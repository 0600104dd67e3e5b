Top: first ECO round on the routed top (not finished)
====================================================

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

The detailed route started with about 13,200 violations in its first pass and was stopped before
it ended, so the top's final stage still reads 8_droute, and the top's sign-off figures
are those of runs/top_second_route.rst.

Second run: the top finished on the routed partition's abstract (stopped)
-------------------------------------------------------------------------

The top was placed and routed on the abstract of the globally routed partition, whose
obstructions on every layer (M1 to M6 and the threshold-voltage layers) begin at the core's west
edge, x = 1.08 um. The partition's ECO rounds drew 44 of its nets into its west die margin, so its
routed abstract obstructs from x = 0.085 um, and sign-off's macros check fails ``lef/cri_part``
(12 differences, one a layer). The top's detailed route had used that strip: read from the top's
DEF, 119 nets have signal wires on M1 to M6 in the four west strips (14 over ``u_part_nw``, 16
over ``u_part_sw``, 50 over ``u_part_ne``, 39 over ``u_part_se``). Four of the five LVS shorts
name such nets against the partition's margin wires: ``net11779`` (an M3 wire along x = 2.78 um
over ``u_part_nw``) to ``part_wr_data[4]``, ``net4154`` to ``part_wr_data[258]``, ``net4464`` to
``part_wr_data[518]``, and the VDD-VSS group through ``_18765_`` and ``_18769_``.

A form of the ECO (e853716) read the routed LEF as a library of its own, checked that its size
and every pin's shapes equal the early master's, swapped the four instances to it, removed the
early master, and routed again the 124 nets with a wire within 0.1 um of the added obstruction.
On a copy of the routed top with the swap alone, ``signoff run --only macros`` (its own output
folder) passed ``lef/cri_part``. The ECO's repair was as in the first run; its detailed route read
154,557 violations after the first pass, 35,005 after the second and 15,981 after the third
(against 35,055, 10,276 and 8,855 for the top's own detailed route), most of them shorts and
end-of-line keep-outs on M2 to M7.

It was stopped there, for a cause that no rerouting of signal nets removes: the top's own power
grid has shapes in the same strips. Along the west strip of ``u_part_nw`` and ``u_part_sw`` the
grid has an M5 strap of each rail (x = 2.526 and 2.718 um), M6 stubs at every M6 pitch (x = 1.754
to 2.586 um for VSS, 2.658 to 3.136 um for VDD) and V5 and V6 vias down to them; over
``u_part_ne`` and ``u_part_se`` the M6 stripes from the spine's channel end at x = 116.7 to
117.2 um, inside the strip, with M5 straps at x = 117.006 and 117.198 um. Where they cross the
partition's margin wires in the GDS they join a rail to a partition net, the likely path of the
VDD-VSS group of the LVS shorts (not traced shape by shape), and against the routed abstract they are violations that the router cannot move. The top's grid
was built for a partition whose shapes end at its core, as the early abstract says; the fix
belongs in the partition, whose wires go back inside its core (runs/part_eco.rst, eighth run),
and the swap was withdrawn (5364d02).
