==============================
Hoverfly-CRI integration notes
==============================

Every SM carries one Hoverfly-CRI between its asynchronous copy unit and the L2 crossbar. The chip
team receives one hardened top level, ``cri_top``, which holds the spine as flat logic and four
instances of one hardened partition, ``cri_part``. Ports, formats, registers and port timing are
specified in the Hoverfly-CRI interface specification, and structure and pipeline in the
Hoverfly-CRI specification. Sizes and pitches come from the flow's settings and scripts. A figure
measured on a layout names its run record or sign-off. Hand-off figures come from the layout on the
partition outline of 108.000 x 63.720 um, and the recorded figures beside them were taken on the
earlier outline of 104.112 x 61.560 um. Figures still to come from the signed-off layout are marked
"(figure from the signed-off layout)".


Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Contents
   * - top GDS
     - ``cri_top`` with the four partitions in place, on a die of 230.256 x 203.040 um less the
       notch (run record Both levels on the 52% outline)
   * - partition GDS and LEF
     - ``cri_part``, one layout for all four instances, 108.000 x 63.720 um with a 1.08 um core
       margin. The LEF allows mirroring about the x axis (``SYMMETRY X Y``).
   * - partition Liberty
     - one timing model per corner (slow, typical, fast), see Timing views below
   * - netlists and parasitics
     - final netlist and extracted SPEF of each level (the kit has one set of extraction rules for
       every corner), for flat timing across both levels
   * - constraints
     - one set per mode (``func``, ``shift``) for each level. The partition's set is the same for
       all four instances.
   * - port budgets
     - the document Port budgets: each partition port group's first budget, each instance's worst
       flat slack and the final budget


Placement
=========

The spine runs east and west through the middle of the die. Two partitions stand north of it at R0
and two south of it mirrored about the x axis (MX), so that in every instance the spine-side pins
face the spine and the channel pins face the outer edge. The top's floorplan script derives the die,
the channels and the spine corridor from the partition's abstract and the spine's synthesised area.

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 52

   * - Instance
     - Channels
     - Orientation
     - Origin (um)
   * - ``u_part_nw``
     - 0 to 3
     - R0
     - (2.160, 135.270)
   * - ``u_part_ne``
     - 4 to 7
     - R0
     - (120.096, 135.270)
   * - ``u_part_sw``
     - 8 to 11
     - MX
     - (2.160, 4.050)
   * - ``u_part_se``
     - 12 to 15
     - MX
     - (120.096, 4.050)

An origin is the lower-left corner of the placed instance, as in DEF, measured from the die's
south-west corner (run record Both levels on the 52% outline).

Each channel between two partitions, or between a partition and the die edge, is at most 12 um
wide. On the hand-off layout the north and south channels are 4.050 um and hold the buffers of the
channel and credit ports. The channel between the west and east pairs is 9.936 um, the channels at
the west and east edges are 2.160 um, and each partition stands 1.890 um from the corridor.

The SM's L1 tag pipeline sits in a notch in the middle of the east edge. The notch is a fifth of the
die's width deep and as tall as the spine corridor. On the hand-off layout it spans x = 184.194 to
230.256 um and y = 69.660 to 133.380 um, so it is 46.062 um deep and 63.720 um tall (run record
Both levels on the 52% outline).

Inside the notch our layout has no row, cell, wire, via or supply shape on any layer up to M9. Every
routing and cut layer is obstructed there in our database, and the M8 and M9 straps stop at the
notch's edges. The spine ends at the notch, and the east pair's links run along the corridor inside
the spine.


Pins
====

The east edge has no pins. The top's floorplan script places the pins as below, and the floorplan
check holds each channel pin across from its partition pin and every other pin to the west edge
beside the corridor.

.. list-table:: Top-level pins
   :header-rows: 1
   :widths: 20 30 9 10 31

   * - Interface
     - Ports
     - Edge
     - Layer
     - Place
   * - core clock and resets
     - ``clk``, ``rst_n``, ``link_rst_n``
     - west
     - M4
     - ``clk`` at the middle of the corridor's height, ``rst_n`` 1.2 um above it and
       ``link_rst_n`` 1.2 um below
   * - descriptor and retire
     - ``desc_*``, ``retire_*``
     - west
     - M4, M6
     - the middle three fifths of the corridor's height
   * - APB
     - ``apb_*``, ``pclk``, ``presetn``
     - west
     - M4, M6
     - the northern fifth of the corridor's height
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - M4, M6
     - the southern fifth of the corridor's height
   * - channels 0 to 7
     - ``chan_valid[c]``, ``chan_data[64c+63:64c]``, ``chan_credit[c]``
     - north
     - M5
     - within 0.5 um of the x of the partition pin that drives or takes it, across the north
       channel
   * - channels 8 to 15
     - as channels 0 to 7
     - south
     - M5
     - as channels 0 to 7, across the south channel

West pins are at least two tracks apart. The partition's pins, which the top connects inside its
own layout, are all on M5:

.. list-table:: Partition pins (x from the partition's west edge, at R0)
   :header-rows: 1
   :widths: 18 36 18 28

   * - Interface
     - Ports
     - Edge at R0
     - Place (um)
   * - channel j (0 to 3)
     - ``chan_valid[j]``, ``chan_data[64j+63:64j]``, ``chan_credit[j]``, in that order
     - north (outer)
     - 2.08 + 26.46j to 26.54 + 26.46j, over channel j's quarter of the core
   * - spine side
     - ``wr_*``, ``credit_limit``, ``iss_*``, ``credit_error``, then ``alloc_*``, ``slot_busy``,
       ``clk``, ``rst_n``, ``link_rst_n``, ``scan_*``
     - south (spine)
     - 2 to 62, one window for each local channel's links in channel order, then the shared pins.
       Each window's width is in proportion to its pin count.
   * - supply
     - ``VDD``, ``VSS``
     - M6 straps
     - 0.288 um wide, 5.4 um pitch, across the whole block

The MX instances keep the same x, so the spine-side zone lies over the spine at x = 2 to 62 um of
every instance, and the east pair's zone ends short of the notch.


Power
=====

The supply is one VDD and one VSS. A partition uses M1 to M6. It has M1 and M2 rails along the rows,
M5 straps (0.12 um wide, 5.4 um pitch) that also land on the queue macros' M4 supply pins, and M6
straps that are its supply pins. The top routes signals on M2 to M7. For the spine's cells and the
descriptor macros it has its own rails and M5 and M6 straps. Its M7 straps (0.544 um wide, 5.4 um
pitch) cross the whole die, partitions included, and take the partitions' M6 pins through M6 to M7
vias. M8 and M9 carry the mesh, with 1.6 um straps that alternate between the rails every 4 um
(VDD centred at 4 + 8k um and VSS at 8k um from the die's corner).

The top is fed from the SM's bumps, one 40 um grid for each rail, VDD at (20 + 40i, 20 + 40j) um
and VSS at (40 + 40i, 40 + 40j) um from the die's south-west corner. Every bump whose centre lies on
the die and outside the notch is used. Each is taken as a 16 um pad that joins the M9 straps of its
rail under it, and sign-off is fed at points every 2 um along those straps. Bumps used:

(figure from the signed-off layout)

Static IR drop is limited to 3% per rail, shared as 1.0% inside a partition and 2.0% at the top,
because the drops of the two levels add. It is checked at the typical 0.70 V supply. Each queue
macro is taken as 1.0 mW and each descriptor macro as 0.6 mW, which are estimates from abstract
models.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Level
     - Limit
     - Measured on the earlier outline
     - Hand-off layout
   * - partition
     - 1.0% (7 mV)
     - 0.60% (run record Both levels rebuilt with margins at global routing)
     - 0.65% VDD, 0.70% VSS (the partition's sign-off of this layout)
   * - top
     - 2.0% (14 mV)
     - 1.23% VDD, 1.48% VSS on the workload's activity (run record Top: static IR drop study,
       confirmed in Both levels rebuilt with margins at global routing)
     - (figure from the signed-off layout)


Clocks
======

``clk`` (1.25 ns) and ``pclk`` (4.0 ns) are asynchronous to each other and enter on the west edge.
In scan shift both run at 10 ns. ``pclk`` drives only the APB registers and the ``pclk`` side of the
configuration copy at the west end.

The top's ``clk`` tree runs east along the corridor to the spine's registers, the two descriptor
macros and the four partition clock pins. Each partition builds its own tree from its clock pin,
and the top treats each partition pin as a sink with the insertion delay of the partition's timing
model, so that the registers of both levels are clocked together. The port budgets count from the
mean clock arrival at the port registers, so the chip's tree must balance its launch and capture
registers against the top's latency.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Figure (slow corner)
     - Recorded
     - Hand-off layout
   * - partition insertion delay (clock pin to registers)
     - 287 ps, skew 83 ps (run record Partition: ECO on the routed block); 214 to 274 ps in the views
       of the globally routed block (run record Top: first pass to global routing)
     - 167 to 310 ps on the rising edge in the slow view of the routed block (run record Both
       levels on the 52% outline). The shortest path ends at a queue macro, which is clocked ahead
       of its address registers.
   * - top tree at the partition clock pins
     - about 166 ps (run record Top: first pass to global routing)
     - not read on the signed-off layout; on the routed top of d430420, which is not signed off,
       ``u_part_se``'s pin at 132.0 ps at FF with 46.6 ps of slew (run record Views with the clock
       pin's slew)
   * - top latency, ``clk`` pin to registers
     - 499 ps, skew 112 ps, port skew 26 ps (run record Top: second route, on the descriptor tables'
       own clock buffers)
     - mean 539.6 ps, skew 89.4 ps, port skew 39.6 ps at SS (top sign-off of the layout of af9a171,
       run record Top of af9a171: the layout of the configuration mends); the partition's
       registers at a mean of 296.8 ps from its pin, skew 81.3 ps, port skew 45.2 ps (its
       sign-off, the layout of 1cd39f4). Flat, the mean over both levels' registers is 496.2 ps
       at SS and 298.4 ps at FF, against the top's own 539.1 ps and 319.5 ps


Resets
======

The three resets are active low and asynchronous at the pins. Each passes a two-flop synchroniser in
the spine, and every flip-flop has a synchronous reset, so both clocks must run while a reset is
low. Hold each reset low for at least 8 cycles of its own clock. At power-up assert all three
together. They may be released in any order. The intake opens once the configuration copy that
follows the later of the ``rst_n`` and ``presetn`` releases has loaded, and requests leave only
after ``link_rst_n`` has been released. An APB reset that starts after the core reset's copy has
launched abandons that copy, but the core may take it all the same. If it does, the intake may open
with it, and then closes for the APB reset's drain. If it does not, the intake opens with the APB
reset's own copy.

``link_rst_n`` belongs to the credit link. Assert it together with the crossbar's request buffers
for our 16 channels, keep those buffers in reset for as long as it is low, and have the crossbar
accept requests again by the time it rises. The 8-cycle minimum matters here, because the partitions
see the pin four edges late.

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - ``rst_n``
     - Drops every descriptor in flight without a retire pulse, so the copy unit must treat its
       outstanding descriptors as lost. Clears the walkers, queues, busy and retire state and the
       core's copy of masks and limits. ``desc_ready`` stays low until the configuration has been
       copied again, which needs ``pclk`` running and ``presetn`` high. The credit counters and
       ``CREDIT_ERR`` are kept and go on counting credits for requests already sent, and a request
       already picked still leaves. The APB registers are kept.
   * - ``link_rst_n``
     - Clears the credit counters and ``CREDIT_ERR``, and no request is picked while it is low.
       Requests held by the crossbar are lost, as is the one request per channel picked at edge
       n + 3, as the reset takes effect (edge n is the first ``clk`` edge that samples the pin low),
       and their slots still retire. Queued requests leave after the release, and descriptors in
       flight are kept.
   * - ``presetn``
     - Returns masks and limits to their reset values. The copy that follows loads the reset
       limits as soon as the core sees it and carries the reset masks as a commit, so the intake
       closes until the slots in flight have drained, and then reopens with the reset masks. A mask
       commit still draining when the reset starts completes first. An APB transfer that overlaps
       the reset waits and completes after the release.

The cycle-level behaviour of each reset at the ports is given in the Hoverfly-CRI interface
specification, section Resets at the ports.


Credit protocol
===============

The crossbar must:

- return one credit for each request, on the ``chan_credit`` bit of the request's channel, as a
  pulse of one cycle per credit;
- return a credit no earlier than the cycle in which its request is presented on ``chan_valid``;
- have at least as many buffers per channel as the largest limit in force since the channel's count
  last fell to its current limit (a lowered limit does not recall requests already sent);
- keep returning credits through a core reset alone, because the credit counters are not reset by
  ``rst_n``;
- return no credit after a link reset for a request sent before it.

A channel runs at one request per cycle only when its limit covers the credit return delay plus the
four cycles from a credit to the request that it allows (Hoverfly-CRI specification, section
Throughput). A crossbar that returns too many credits shows in ``CREDIT_ERR``.


Registers
=========

The register map, with offsets, bits, reset values and access rules, is in the Hoverfly-CRI
interface specification, section APB and registers.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Register
     - Use at bring-up
   * - ``MASKi_LO``, ``MASKi_HI``
     - the XOR-fold hash masks, which must match the chip's address map of L2 slices
   * - ``CFG_CTRL``, ``CFG_STATUS``
     - commit the masks and wait for the core to load them
   * - ``LIMITc``
     - credit limit of channel c, at most the crossbar's buffers for that channel
   * - ``CREDIT_ERR``
     - sticky bit per channel for a credit that arrived with nothing outstanding

Every copy loads its limits as soon as the core sees it. A mask commit then closes the intake and
loads its masks only when every descriptor in flight has retired, so during that wait every channel
with queued requests must keep receiving credits and no limit may be 0. A channel with limit 0 holds
its slots, a limit write or an APB reset made to free it waits behind the commit, and then only a
core reset clears the state. Without a commit draining, an APB reset frees such a channel, because
its copy loads the reset limits before its own drain. Credit limits can be changed at any time
without a drain.


Scan
====

Every flip-flop is on one of 20 chains, stitched in placement order, and no chain ends on the first
stage of a synchroniser. In shift mode ``scan_en`` is high, which also opens every clock gate, both
clocks run at 10 ns, and the tester drives and samples each port a quarter period (2.5 ns) from its
clock. ``scan_en`` must be low in functional mode. After shift mode, assert all three resets before
functional use.

.. list-table::
   :header-rows: 1
   :widths: 14 34 10 42

   * - Chain
     - Passes through
     - Clock
     - Length
   * - 4p + j
     - chain j of partition p (``scan_in[4p+j]`` to its ``scan_in[j]``, its ``scan_out[j]`` to
       ``scan_out[4p+j]``)
     - ``clk``
     - 509 flops (run record Both levels rebuilt with margins at global routing); hand-off: 509
       flops (run record Both levels on the 52% outline)
   * - 16, 17, 18
     - the spine's core chains
     - ``clk``
     - 2,075 to 2,076 flops (run record Top level: first placement); hand-off: 2,075 to 2,076
       flops (run record Both levels on the 52% outline)
   * - 19
     - the spine's APB chain
     - ``pclk``
     - 618 flops (run record Top level: first placement); hand-off: 618 flops (run record Both
       levels on the 52% outline)


Timing views
============

Both levels are signed off in both modes at the slow (SS, 0.63 V, 100 C), typical (TT) and fast
(FF) corners, with 5% derates on cells and nets and 10% on the macros, which have a typical view
only. The partition's Liberty views are written at the slow, typical and fast corners, each in
a session with that corner alone, from the routed block and its extracted SPEF.

A view models the partition at its pins: setup and hold of each input against ``clk``, clock to
output of each output, the pin capacitances, and the clock pin's insertion delay (its shortest and
longest clock tree paths), which the top's tree balances. Every partition port is registered at the
partition edge, so the view has no path through the block. It leaves out the paths inside the
partition, which its own sign-off covers, the scan shift mode (the views are written with
``scan_en`` at 0), and the driving cells of its inputs. The clock pin is taken with the slew that
the top delivers, the worst partition pin of the routed top of 1cd39f4 at each corner (64.5 ps at
SS, 53.8 ps at TT, 49.3 ps at FF; flow/lib/views.tcl): against views taken at a step it adds 9.25
ps to every input hold arc and 9.7 to 11.8 ps to the insertion delay at FF, and 17.7 and 17.4 to
19.0 ps at SS. A chip that delivers a sharper edge at the pin gets views on the safe side for
input hold and output setup, and not for input setup and output hold. The queue macros' arcs come from
typical-only abstract models, so every corner's macro timing is an estimate. The LEF abstract
obstructs the whole block on every layer that the block uses (M1 to M6 and the vias between them),
so the top's signals cross a partition only on M7.

Flat timing of the top with all four partitions, on both levels' netlists and SPEF in both modes
at the slow and fast corners, checks what the views leave out across the boundary.

``make abstract-timing`` times the top on the views with the same port groups as the flat run, at
SS and FF in both modes, and sets each group's worst slack against the flat one. On the routed
layouts of accb2bb (partition) and 8c6a4ba (top), with views whose input arcs are measured with the
partition's derates (flow/lib/views.tcl, 2a0001c), the views read within 3.3 ps of flat on the hold
of requests, configuration and scan inputs, and 16.5 to 19.6 ps less hold slack than flat on
broadcasts and resets. At the credit inputs they read 16.7 ps more (+8.9 ps against -7.8 ps): 10.2
ps of it is the port budget's reference, which flat timing takes over all registers of both levels
and the top alone over its own, and the rest is the partition clock pin's slew, which those views
took as 0. On input setup the views read 16 to 84 ps more slack than flat, with at least 460 ps to
spare on every group; outputs read within 1.3 ps of flat in hold once the reference is taken out,
and 13.6 ps less in setup. Those views left out every path inside the partition, the scan shift
mode and the slew of the partition's clock pin; the flat run is the check of hold at the partition
inputs (run record Top: slew, clock slew and port skew). On the signed-off layout of 1cd39f4, in
functional mode, the views of 2a0001c read hold within 4.0 ps of flat at
requests, configuration and scan inputs, 14.5 ps more than flat at the credits (+14.3 ps against
-0.2 ps on ``u_part_se``) and about 14 ps less at broadcasts and resets; input setup up to 53.3 ps
more (run record make signoff from a clean checkout).

With the views that take the clock pin's slew, on the layout of d430420 (run record Views with the
clock pin's slew), functional mode: the views read 5.7 to 21.0 ps less hold slack than flat at
requests, broadcasts, configuration, resets and scan inputs, and 10.3 ps more at the credits, the
port budgets' reference (flat timing takes it over both levels' registers, 8.5 ps earlier at FF
than the top alone); on the outputs they read 5.4 to 15.8 ps more hold slack than flat, and flat
still meets hold there by at least 22.0 ps. The top's flow therefore repairs hold at the partition
clock pins with 10 ps more uncertainty than the SDC (flow/cri_top/setup.tcl); on that layout flat
timing meets setup and hold at every partition port group (credits +10.1 ps, configuration +2.9
ps), while the top's sign-off on the views reads -3.0 ps at one configuration input.

On the signed-off layout of af9a171 (flow of d8eaee3; ``make abstract-timing`` against the flat run
of the same layout, run record Top of af9a171: the layout of the configuration mends), functional
mode: the views read 7.0 to 13.6 ps less hold slack than flat at requests, broadcasts,
configuration and resets, and 13.6 ps more at the credits; on the issue-event and busy and status
outputs 18.3 to 18.7 ps more, where flat still meets hold by 18.6 ps; scan and channels within 2.4
ps. In setup the views read 25.7 to 32.5 ps more than flat at requests, broadcasts, configuration
and resets, 36.2 ps less at the credits and 21.3 ps less at the scan inputs, and 27.9 to 30.3 ps
less at the issue-event and busy and status outputs, every group with at least 90.2 ps to spare in
both runs. In shift mode the scan inputs read 3,151.7 ps more setup on the views, which take no
path inside the partition.

The top's flow reads its functional SDC through flow/cri_top/func_flow.sdc, which adds three
margins of its own for what flat timing sees and the top alone does not. The core inputs' hold is
repaired from 35 ps earlier than the SDC's budget, because flat timing takes the budgets' reference
over the registers of both levels, and the partitions' registers are clocked earlier than the
spine's (29.7 ps earlier at FF on the layout of f9ece39). The spine registers that capture
partition outputs are repaired with 28 ps of hold uncertainty against the SDC's 8 ps, for the skew
between a partition's launching register and the spine's leaf that the views can't give. And in
shift mode flat timing times ``scan_en`` to the clock gates' SE pins from ``pclk``'s reference
register, which the clock reaches about 170 ps before ``clk``'s gates at FF. The flow therefore
frees ``scan_en``, times its hold at the same edge, and also launches it on a virtual clock in step
with ``clk`` at the ``pclk`` reference's arrival at FF, so that hold repair delays it into the
gates. Sign-off and the flow's final report read the SDC alone.


Port budgets
============

The top's port budgets are in the Hoverfly-CRI interface specification, section Port timing. Each
is the share of the path outside the block, counted from the mean clock arrival at our port
registers, and the chip team's launch and capture registers, wires and clock skew must fit in it.
The descriptor and retire budgets assume the copy unit beside the west edge, and the channel and
credit budgets assume the crossbar across the SM. The partition's budgets, with each instance's
flat slack, are in the document Port budgets.
