First spine synthesis and trial placement
=========================================

RTL of commit 57468de (the first complete RTL), synthesised with flow/lib/synth.tcl (ABC speed
script, LVT, RVT and SLVT) as ``cri_spine`` alone, then placed in OpenROAD at 45% utilisation on a
free outline with repair_design only (no timing repair, ideal clock, 5% derates, 35 ps uncertainty).
This was a trial to size the spine before the top-level floorplan, not a flow stage.

Yosys reported::

    52418 6.96E+03 cells
    Chip area for module '\cri_spine': 6958.455740

and OpenSTA after placement::

    Startpoint: u_sector_gen.g_context[3].u_walker.chan_view_q[0][1]$_DFF_P_
    Endpoint: u_sector_gen.g_lane[1].request_q[39]$_DFF_P_
                   -184.65   slack (VIOLATED)
    tns max -18971.77

Diagnosis
---------

The spine came out at 42,309 cells without buffers, inverters and ties, against the top's ceiling
of 42,000 (one and a half times the 28,000 of its limits) and the customer's estimate of 14,000. Its
6,500 um2 of cells would fill the 190 x 30 um spine corridor (5,700 um2) by 114%. The four walker
contexts were 27,500 of the cells: each had its own four hash lanes, four 43-bit row-start adders,
three incrementers and an 8-entry sector buffer, so production capacity was 16 sectors a cycle for
a consumption of at most 4.

The failing paths were the lane fill: a context's registered channel view, its offer, the serial
fill over four contexts in age order, the lane multiplexer and the lane request registers, about 25
cells at 50 ps each.

Fix
---

The generator was reworked around shared producers (see the generator rework record). The
partition was not affected.

=================  =========  ===========
figure             before     target
=================  =========  ===========
spine cells        52,418     below 42,000 logic
spine WNS (trial)  -185 ps    -62 ps after repair
=================  =========  ===========
