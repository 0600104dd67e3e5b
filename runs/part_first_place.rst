Partition: first synthesis and placement
========================================

``make cri_part-place`` at commit 03e43d7's flow on the RTL of 57468de (the partition is the same in
both), six threads, slow corner, ideal clocks, the sign-off SDC with its first port budgets.

Synthesis gave 13,114 cells and four queue macros, against the estimate of 20,000 cells for a
partition. NSLOTS is already at its planned 32, so the figure stands as the design's own. The Vt
split is 19.2% LVT, 53.8% RVT and 27.0% SLVT (the target allows at most 32% SLVT)::

    die 104.112 x 61.560 um: cells 1733 um2, scan swap 148 um2, macros 1124 um2
    utilisation 51.1% of a 6055.9 um2 core
    worst slack max 340.66
    tns max 0.00

The outline is the first cut (112 x 66 um) scaled by 0.93 on both sides, so that the cells after
scan swap, taps and repair fill 52% of the core with the macros. It is now fixed in
flow/cri_part/setup.tcl, so the top can rely on it.

The worst path runs from the registered link reset through the pick to ``raddr_in`` of a queue
macro, 12 cells of which 4 are repair buffers, arriving at 826 ps. The pick from ``count_q`` arrives
at 751 ps. Nothing in the partition's RTL needs to change for timing.

A trial of the clock-tree stage (``make cri_part-cts``) gave setup +222 ps and hold +7.8 ps, but
needed 2,396 hold buffers (5.2% more area, 56% utilisation), most of them on scan-in paths between
gated and ungated branches, with 294 ps of register latency and 212 ps of skew to the clock gates.
That is open work for the clock-tree stage.

The flow stops on its own checks (an unconstrained endpoint or output, a constraint that matches
nothing, a macro off the grid or overlapping, a supply pin on no net). Each was seen to fail once on
a planted fault in a scratch copy: a misspelt port in the SDC, an output delay removed, a macro
moved off the grid and a VDD pin disconnected. Those planted copies are not kept as tests.
