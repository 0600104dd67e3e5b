Sector generator rework
=======================

The first spine (commit 57468de) had a producer in every walker context and came out at 42,309
logic cells and 185 ps short at a trial placement (runs/spine_first_synthesis.rst). Two reworks
followed, each measured the same way: flow/lib/synth.tcl on ``cri_spine`` alone, then a trial
placement in OpenROAD with repair_design only and an ideal clock, and the project bench
(``make sim``).

One shared producer
-------------------

The first rework (working tree only, never committed) moved the four hash lanes and row-start adders
into one producer that served one context a cycle, and kept an 8-entry buffer per context with the
group being written bypassed into the arbiter's channel view. The spine fell to 27,612 logic cells,
but the bench's workload failed::

    FIGURE sector_rate 3.756
    workload: ERROR cycle 3150: sector_rate 3.756 is below its goal of 3.96

and the trial placement gave WNS -200 ps on the bypass path (producer select, state multiplexer,
address, hash, view merge). One producer has a capacity of exactly four sectors a cycle, and it spends
a cycle on each descriptor's init and wastes lanes on each short last group. The workload's
descriptors of 64 to 128 sectors lose about one cycle in twenty, which matches 3.756.

Two producers, 12-entry buffers
-------------------------------

The second rework (commit 54bba3d) has two producers, each serving one context of its pair a cycle,
so production capacity is eight sectors a cycle. The buffers hold 12 entries and a new group is
visible one cycle after it is written, which takes the hash off the view path. The lane fill from all
four contexts was restored, with the conflicts between every pair of contexts computed in parallel.
Pairing the producers to contexts, instead of letting both serve any context, saved 2,065 cells for
the same bench figures (3.996 and 3.988 with free assignment).

=====================  =============  ==============  ==============
figure                 per context    one producer    two producers
=====================  =============  ==============  ==============
logic cells (spine)    42,309         27,612          36,983
all cells (spine)      52,418         34,779          45,686
trial WNS              -185 ps        -200 ps         -229 ps
sector_rate            3.999          3.756           3.996
lane_fill_rate         3.993          3.729           3.986
channel_rate           1.000          passed (1)      1.000
=====================  =============  ==============  ==============

(1) The run passed its goal of 0.99; its figure was not kept.

The trial placement's worst path is now a chain of 14 buffers (about 690 ps) that synthesis built
for the producer select flop's 240 loads, followed by six gates. Next are the select through the
hash to the buffer's channel bits (-146 ps) and the lane fill to the lane registers (-130 ps). The
cell area with the two table macros is 6,556 um2, more than the 5,700 um2 of the first-cut spine
corridor, so the top floorplan's corridor grows. Both are open.
