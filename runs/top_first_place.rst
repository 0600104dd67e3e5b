Top level: first placement
==========================

``make cri_part-views cri_top-place`` at commit 1495393, six threads, with the partition's abstract
from its placed block (views at the slow, typical and fast corners), slow corner, ideal clocks, the
sign-off SDC of the functional mode.

The first-cut floorplan (238 x 170 um, a 30 um corridor) could not hold the spine. In a test
checkout, global placement stopped with::

    [ERROR GPL-0301] Utilization exceeds 100%.

since the spine's 6,300 um² of cells filled the 5,700 um² corridor by more than 100%. The partitions
had also shrunk to 104.112 x 61.560 um, which would have left a 17.6 um east channel, over the 12 um
limit. floorplan.tcl now derives the die from the partition's abstract, the channels and the spine's
synthesised area::

    spine 6708 um2 with growth, corridor 66.42 um tall (65.93 needed), die 222.480 x 197.640 um
    notch x 177.984 to 222.480, y 65.340 to 131.760

After placement the report reads::

    setup at slow: WNS 39.3 ps, TNS 0.0 ps
    utilisation 75.8% of a 43089.3 um2 core

The core figure counts the partitions as placed area. The worst path is ``desc_valid`` (500 ps input
budget) to the intake's ``desc_slot`` register, then the other intake paths. The spine's own
register-to-register paths, which were 92 ps short in the trial placement with repair_design only,
meet after the flow's repair_timing. Scan has three core chains of 2,075 and 2,076 flops and an APB
chain of 618, none ending on a synchroniser's first stage.

Early sign-off on this database (``make cri_top-early-placed``) gives SIGNOFF PARTIAL, with lock,
placement (the tap rule, 44,109 cells), constrained, exceptions and sdc passing in both modes.

What this run does not show yet:

- The partition's views were written before its clock tree, so its clock pin has 764 fF and a
  1,475 ps clock tree path. With ideal clocks the top's slack on paths through the partitions uses
  only the interface arcs; those paths are judged again with views written after the partition's
  clock tree.
- The flow's hold figure at the fast corner (-19,196 ps) is the flow's released ``scan_en`` reaching
  the other clock's flops, not a design path. Sign-off holds ``scan_en`` by case analysis.
- The flow's own static IR estimate (analyze_power_grid with the cells at 20% activity) reads 3.83%
  on VDD and 4.27% on VSS, over the 2.0% that is the top's share. It is the flow's estimate, not the
  sign-off figure, and the grid and its drop are open work.
