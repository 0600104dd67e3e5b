Partition: clock tree hold study
================================

The trial clock tree of the partition (``make cri_part-cts`` on the placed database of 03e43d7's
flow) met setup by +216.8 ps and hold by +7.8 ps at the fast corner, but only with 2,396 hold
buffers. Before hold repair the failing endpoints were:

==========================================  =========  ==========  ===============
group                                       endpoints  worst hold  buffers traced
==========================================  =========  ==========  ===============
queue macro inputs (wdata, addresses, wen)  282        -51 ps      about 990
input-port paths (wr_data, credit_limit)    294        -53 ps      about 980
scan-in paths across clock gates            251        -38 ps      about 330
==========================================  =========  ==========  ===============

The macros' clock pins were hung on a flop's leaf net, which clocked them about 45 ps after the
flops (343 against 297 ps at the slow corner), on top of their 50 ps hold time. flow/cri_part/clock.tcl
now gives each macro's clock pins a buffer of their own, fed from the register tree two levels above
the nearest flops' leaf, so the macros are clocked about one stage before their flops.

==========================  ==========  ==================
figure                      before      macro clock buffers
==========================  ==========  ==================
hold buffers                2,396       1,537
hold endpoints before fix   847         566
setup WNS slow / fast       +216.8 /    +266.4 / +417.4
                            +412.5 ps   ps
hold WNS slow / fast        +15.2 /     +18.5 / +8.0 ps
                            +7.8 ps
utilisation                 56.1%       55.1%
==========================  ==========  ==================

Mean clock latency at the slow corner is now 310 ps for ungated flops, 296 for the slot-gated
ones, 285 for the age matrix and 272 for the macros. The scan chains are still four of 509 flops.

Still open: about 1,000 of the remaining buffers sit on input-port paths, whose minimum external
delay is 0 at the mean clock arrival. A realistic fast-corner clock-to-output for the spine's bank
registers in the budget script would remove most of them. Ordering each chain by clock gate cut the
scan-in buffers from about 330 to 90, but the tree on that placement came out less balanced and the
total did not improve, so that change is not kept. Utilisation after the tree is above the 52%
target and must come down with the hold buffers.
