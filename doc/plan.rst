==============================
Hoverfly-CRI specification
==============================

Hoverfly-CRI is the copy request interleaver of one streaming multiprocessor (SM). It takes 128-bit
descriptors from the SM's asynchronous copy unit, walks the 2-D tile that each one names into 32-byte
sector requests, hashes every sector to one of 16 request channels toward the L2 crossbar, and issues
the requests under a credit count per channel. When the last request of a descriptor has left, a
retire pulse returns the descriptor's slot number to the copy unit. Up to 32 descriptors are in
flight, one per slot.

The block is built in the ASAP7 kit for 800 MHz at the slow corner. The top level holds the spine as
flat logic and four instances of one hardened partition. The spine accepts and walks descriptors and
steers each request to the partition that owns its channel. A partition queues the requests of four
channels and, for each channel and cycle, picks the oldest descriptor that has a request waiting and
credit to send it. Ports, formats, registers and port timing are given in the Hoverfly-CRI interface
specification.

.. list-table::
   :header-rows: 1
   :widths: 12 12 40 36

   * - Level
     - Module
     - Instances
     - Contents
   * - top
     - ``cri_top``
     - one
     - the spine ``cri_spine`` (instance ``u_spine``, flattened) and the four partitions
   * - partition
     - ``cri_part``
     - ``u_part_nw`` (channels 0 to 3), ``u_part_ne`` (4 to 7), ``u_part_sw`` (8 to 11),
       ``u_part_se`` (12 to 15)
     - four channel queues, credit counters, pick, age matrix

Channel c belongs to partition c/4 as its local channel c mod 4. The sizes are parameters of the
package ``cri_pkg``: 32 slots (``NSLOTS``, allowed 16 to 32), 4 walker contexts, 4 lanes, 4 queue
entries per slot and channel, 43-bit sector addresses, 6-bit credit limits with reset value 8.


Spine
=====

The spine runs east and west through the middle of the die. Its units are listed from the west end.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - Unit
     - Module
     - Function
   * - reset synchronisers
     - ``cri_reset_sync`` (three)
     - ``rst_n`` and ``link_rst_n`` on ``clk``, ``presetn`` on ``pclk``
   * - APB registers
     - ``cri_apb_regs``
     - staged hash masks, credit limits and status in the ``pclk`` domain, kept through a core reset
   * - configuration copy
     - ``cri_cfg_sync``
     - copies masks and limits into core shadow registers by handshake, and brings the credit error
       bits over to ``pclk``
   * - intake
     - ``cri_intake``
     - accepts a descriptor, allocates the lowest free slot, launches the allocate broadcast, writes
       the table and appends the slot to the walk queue
   * - descriptor table
     - ``cri_desc_table``
     - two 64x64 two-port macros (``cri_desc_ram`` around ``fakeregfile_64x64``), table A with
       descriptor bits 63:0 and table B with bits 127:64, both at address ``slot``
   * - sector generator
     - ``cri_sector_gen`` with ``cri_walker``, ``cri_producer``, ``cri_lane_arbiter`` and 8
       ``cri_hash``
     - four walker contexts, two producers and the arbitration into four lanes
   * - steering
     - ``cri_steer``
     - one bank per partition, placed beside that partition's pin zone
   * - retire
     - ``cri_retire``
     - generated marks and retire pulses

The kit has no narrower 64-bit two-port macro, so entries 32 to 63 of each table macro stay unused.

Sector generator
----------------

A walk visits row 0 columns 0 to length-1, then row 1, and so on. The sector address of row r, column
k is ((base >> 5) + r * (stride >> 5) + k) mod 2^43.

The walk queue is a FIFO of slot numbers in allocation order. A free context takes the next slot from
it, reads both table macros at that slot and starts its walk. Only one context loads per cycle,
because the two macros have one read port each. Contexts are ordered by load time, which is their age.

Sectors are computed by two producers, each serving one context of its pair (contexts 0 and 1, and 2
and 3) per cycle. A producer reads its context's walk state through a multiplexer, computes the next
four sectors of the walk with their channels from its four ``cri_hash`` lanes and a last-sector flag,
and writes the group and the walk state after it back into the context at the next edge. The walk
state keeps the starts of the next three rows (row base plus one, two and three strides), so one group
of four can cross up to three row ends, and the state loop is one cycle, so a single context can be
served every cycle. Within a pair, a context that has just loaded takes the producer for its init
cycle (the row starts) first, and otherwise the older context that is still producing and has room is
served. A new descriptor goes to a free context whose pair is idle where there is one, so that the
work spreads over both producers.

Each context holds a 12-entry sector buffer of three groups, read through a head pointer. A context is
served in the next cycle when its count, plus four for a group written at this edge, less this cycle's
sends, is eight or less. A group becomes visible to the arbiter one cycle after it is written, which
keeps the hash off the arbiter's path, so a single context at four sectors a cycle holds eight entries.
Production capacity is eight sectors a cycle, twice the consumption, so the init cycles and the short
last group of each descriptor do not cost throughput.

Each cycle the arbiter visits the contexts oldest first. A context offers the in-order prefix of its
buffer entries 0 to 3 in which no sector repeats a channel of an earlier sector in the prefix, and in
which the context has fewer than four requests outstanding on each sector's channel. The oldest
context takes its prefix into lanes 0 upward. Each younger context then takes the longest prefix of
its own offer whose channels are not taken yet in this cycle and which fits in the lanes left. The
offers come from registered channel views and registered cap bits, the conflicts between every older
and younger pair of contexts are computed in parallel, and the 35 ways of sharing four lanes among the
contexts are checked at once, so no rank waits for the one before it. Each
context's sectors therefore leave in walk order, no two lanes of one cycle share a channel, and a
context whose first sector cannot go does not hold up younger ones.

Outstanding counts are kept per context and channel (0 to 4). A count is cleared when its context
loads a descriptor, goes up on each send and goes down on each issue event from the partitions whose
slot is the context's current slot. Events for any other slot are ignored. They can only belong to a
slot that the context has left, whose queues take no more writes, while the new slot's queues are
empty because its previous holder retired. A context that loads an empty descriptor (row length 0 or
row count 0) enters the slot into the retire delay line at once.

Configuration
-------------

The APB registers live in the ``pclk`` domain. Masks are written to staging registers and take effect
only when committed. The copy into the core is taken from a ``pclk``-side holding register that has no
reset and is loaded only when a copy is launched, so it is still until the acknowledge. The masks in
the holding register are replaced by the staged masks only when the launch carries a mask commit (a
commit written to ``CFG_CTRL``, or the first copy after an APB reset). The handshake is four-phase,
with a two-flop synchroniser in each direction.

A copy is triggered by each limit write, each commit, the end of an APB reset and the end of a core
reset. The last of these reaches ``pclk`` through a synchronised "not loaded" flag from the core. A
trigger during a copy marks one further copy pending, and several triggers merge into one.

On the core side a copy's limits load as soon as the core sees its request. A copy that carries a
mask commit then closes the intake and loads its masks only once no slot is allocated, so no
descriptor is ever walked with a mix of old and new masks. The limits do not wait for that drain,
because the drain may need a channel whose old limit is 0 to send again. An APB reset, for example,
returns such a channel to the reset limit before its own drain. Any other copy completes at once and
leaves the masks as they are, except the first copy after a core reset, which loads the masks of the
last commit while no slot is allocated anyway.

An APB reset keeps a copy in flight (its request and mask flag on the ``pclk`` side), so the copy
completes and the reset's own copy follows it, and a draining commit keeps the intake closed until
its masks have loaded. While the core has loaded no copy since a core reset or power-up, the APB
reset drops the copy in flight instead, so that the handshake starts clean. The core may still take
the dropped request and acknowledge it late, so a copy is launched only after the request and the
acknowledge have been low for four ``pclk`` cycles, which covers that round trip at the functional
clock ratio.

The core holds its acknowledge high in reset and lowers it only once it sees the request low, so
the ``pclk`` side withdraws whatever request the core's reset meets and launches nothing until the
core has left reset. A request that is up as the core leaves reset is therefore never loaded. At
power-up this is what keeps a copy from the ``pclk`` side's power-up state out: a request launched
before the APB reset takes effect, or a request flip-flop that powers up high, is up while the core
is still in reset, because the core's reset lasts at least 8 ``clk`` cycles from the same
assertion. ``CFG_STATUS[0]`` reads 1 while the core has loaded no copy. ``CFG_STATUS[1]``
counts the acknowledge only within the handshake of a copy that carries masks: the ``pclk`` side
clears that copy's mask flag once the request and the acknowledge are both low, so the acknowledge
that a later core reset raises does not read as a commit pending.

After a core reset, the acknowledge falls once the core sees the request low, at most 9 cycles
after edge r + 4 when the reset was as short as allowed. The ``pclk`` side then needs up to 9 edges
(three to see the acknowledge fall, four quiet, one to mark the copy pending and one to launch it)
and the core up to 5 cycles to take the copy and open the intake, so ``desc_ready`` rises at most
41 cycles after edge r + 4.


Partition
=========

Each partition serves four channels. For each local channel it holds:

- an input register for the request from the spine, which writes the channel's 128x64 two-port queue
  macro (``cri_queue_ram`` around ``fakeregfile_128x64``) at address {slot, tail}, four entries per
  slot (the slot is request bits 47:43);
- head (2 bits), tail (2 bits) and count (0 to 4) registers per slot, and a ready bit per slot (count
  not zero);
- a credit counter of outstanding requests (0 to 63) against the channel's ``credit_limit``, which is
  registered at the partition input, and a registered credit-available bit equal to (next counter
  value < limit) while the link is out of reset;
- the pick, fixed at one cycle: the oldest ready slot through the age matrix, gated by the
  credit-available bit, then that slot's head pointer, ending at the macro's ``raddr_in`` pins. Head,
  count and credit counter update at the same edge;
- an output register from the macro's ``rdata_out`` to ``chan_valid`` and ``chan_data``, and an issue
  event register (``iss_valid``, ``iss_slot``) loaded at the pick edge.

The credit counter goes up on a pick and down on a registered credit pulse, and stays the same when
both happen in one cycle. A credit that finds the counter at zero is ignored and sets the channel's
sticky ``credit_error`` bit. The test is made on the counter before the edge, so a credit that arrives
at zero in the same cycle as a pick is ignored and the counter goes to one.

The age matrix (one per partition) keeps one bit for each pair of slots, which says which of the two
was allocated first, so it reads as older[i][j] = 1 when slot i is older than slot j. An allocate of
slot s rewrites every pair that includes s, making s younger than every other slot. No release is
needed: a slot holds no request before it is allocated, and its next allocation rewrites its pairs,
so a stale order between free slots is never used. The oldest ready slot of a channel is
sel[i] = ready[i] and not (OR over j of ready[j] and older[j][i]). The matrix has no reset for the
same reason.

A queue write and a pick on one slot in one cycle both take effect (count up one and down one). The
pick reads the head entry, which is never the entry being written, because the pick only sees a slot
whose count was not zero before the write. A read and a write of one macro address at one edge
therefore do not occur.

``slot_busy[s]`` is a register holding the OR over the four channels of (count[s] not zero).

Inside the partition ``rst_n`` and ``link_rst_n`` arrive synchronous, from the spine's bank registers,
and are registered once more at the partition edge. ``link_rst_n`` alone resets the credit input
registers, credit counters, credit-available bits, ``credit_error`` bits, pick-valid and output
registers. ``rst_n`` resets the rest. No request is picked while either reset is low.


Pipeline
========

Edges are numbered from the send edge E0 of a request.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Edge
     - Request path
   * - E0
     - The arbitration result is loaded into the generator's four lane registers (valid, channel,
       64-bit request). The sending context's outstanding count on that channel goes up.
   * - E1
     - Steering bank: one 65-bit register per channel (valid and request) in the bank of the
       channel's partition, loaded from the lane that carries that channel.
   * - E2
     - Partition input register (``wr_valid``, ``wr_data``).
   * - E3
     - Queue macro write at {slot, tail}. Tail and count update.
   * - E4
     - Pick edge. The pick is combinational in the cycle from E3 to E4, from the registered counts,
       age matrix and credit-available bit. At E4 the macro latches the read address, head, count and
       credit counter update, and the issue event register is loaded.
   * - E5
     - Output register (``chan_valid``, ``chan_data``) loaded from the macro's read data. The spine's
       bank captures the issue event.
   * - E6
     - The context's outstanding count goes down.
   * - E7
     - Earliest send that uses the freed entry.

A credit pulse on ``chan_credit`` is sampled at edge C1 by the partition's credit input register. At
C2 the counter goes down and the credit-available bit is loaded from the counter's next value, C3 is
the pick and C4 loads the output register.

``slot_busy`` at edge k reflects the counts after edge k-1, and the spine registers it in its bank at
k+1. When a context sends the lane that carries a descriptor's last sector, or loads an empty
descriptor, the slot enters a delay line and is marked generated ``RETIRE_DELAY`` = 5 edges later.
The delay is ``SEND_TO_WRITE`` (3, from E0 to the queue write at E3) plus ``WRITE_TO_BUSY`` (2, from
the queue write to ``slot_busy`` registered in the spine), and the delay line is built from that
parameter. A generated slot retires when its busy bits from all four partitions, as registered in the
spine, are clear. At most one slot retires per cycle, through the ``retire_valid`` and
``retire_slot`` registers. The retire pick starts from the slot after the last one retired and wraps
around, because the intake gives the lowest free slot first, and a lowest-first pick would let
recycled low slots hold off finished high ones. A retire frees the slot in the intake.

For example, a one-sector descriptor on an idle channel with credit is sent at E0, written at E3,
picked at E4 and shown on ``chan_valid`` from E5. ``slot_busy`` is 1 after E4 and 0 after E5, so the
spine's copy is 1 at E5, when the slot becomes generated, and 0 at E6. ``retire_valid`` is loaded at
E7, two cycles after the request appeared.

On the allocate path the handshake edge A0 registers the descriptor, allocates the lowest free slot
(the one shown on ``desc_slot`` in that cycle) and loads the allocate broadcast register. The
broadcast passes the bank register at A1 and the partition input register at A2, and the age matrix
makes the slot youngest at A3. The table macros are written at A1 and the slot joins the walk queue
at A1 or later. The slot's first queue write cannot come before A0 + 6. A freed slot is allocated
again at the earliest in the cycle after its retire, and its allocate broadcast then reorders it in
every partition. The last issue event of a
slot reaches its context's count one cycle before the retire, so no stale event can match a later
holder of the same slot number.

.. list-table:: Cycle budgets
   :header-rows: 1
   :widths: 30 38 10 22

   * - Path
     - Stages
     - Cycles
     - Requirement
   * - sector leaving the generator to the channel port
     - E0 lane register, E1 bank, E2 partition input, E3 queue write, E4 pick, E5 output register
     - 5
     - at most 8
   * - credit pulse to the request it enables
     - C1 credit input register, C2 counter, C3 pick, C4 output register
     - 4
     - at most 6
   * - pick
     - age matrix, credit gate, head pointer multiplexer, macro address pins
     - 1
     - fixed at 1
   * - outstanding loop of one context and channel
     - E0 send, E6 decrement, E7 next send
     - 7
     - at most 8
   * - retire delay after a slot's last send
     - send to queue write (3), then ``slot_busy`` back in the spine (2)
     - 5
     - at least the sum of the two paths
   * - allocate broadcast to partition
     - A0 intake, A1 bank, A2 partition input, A3 age matrix
     - 3
     - before the slot's first queue write (A0 + 6 or later)

The spare cycles in the first two rows are kept for pipeline stages that placed timing may call for.
A stage added on the request path or on the issue event return lengthens the outstanding loop one for
one, and a stage before the queue write or on the busy return must be added to the matching
parameter, which lengthens the retire delay with it.

The pick has about 1,060 ps of logic and wire. From the 1,250 ps period we take 35 ps of setup
uncertainty, about 100 ps for the launching flip-flop at the slow corner, and 55 ps for the macro's
50 ps address setup with the 10% derate that its typical-only model carries. This figure is an
estimate because the macro timing is from an abstract model.


Throughput
==========

With even hashing, four successive sectors of a walk fall on four channels, one context fills four
lanes a cycle and each channel receives a quarter of a request per cycle. Groups run on across row
ends, so this holds for any row length, and only the last group of a descriptor can be short. Four
32-byte sectors per cycle at 800 MHz are 102 GB/s.

When the in-order prefix of one context stops early, the younger contexts fill the lanes that are
left. With reset masks (channel = sector address mod 16), rows of two sectors at a stride of 17
sectors give the channels b, b+1, b+1, b+2 in one group, so the oldest context sends two sectors and
a younger one fills the other two lanes.

One channel reaches one request per cycle when two contexts have work on it. A context may have four
requests outstanding on a channel and gets each entry back after the 7-cycle loop, so it sends 4 in 7
cycles, and two contexts send 8 in 7. This holds while two contexts have work on the channel. The
last descriptor on it runs alone at 4 requests in 7 cycles. With credit limit L and a crossbar that returns each credit d
cycles after its request, a credit comes round in d + 4 cycles, so the channel sustains
min(1, L / (d + 4)) requests per cycle. At the reset limit of 8, a full-rate channel needs d of 4 or
less. Under even hashing a channel needs only a quarter of a request per cycle, which the reset limit
supports for d up to 28.

The intake takes one descriptor per cycle, and a context that finishes its walk needs about six
cycles (walk queue, table read, init, first group, view) before it sends from its next descriptor. Streams of
very short descriptors (under about six sectors each) are therefore limited by the intake and the
context reload, not by the lanes.


Floorplan
=========

The die is rectangular. Two partitions sit on the north edge at R0 and two on the south edge,
mirrored about the x axis (MX), so that in every instance the spine-side pins face the spine and the
channel pins face the outer edge. The spine corridor runs through the middle from the west edge. The
SM's L1 tag pipeline sits in a notch in the middle of the east edge, which is a placement blockage and
a routing obstruction on every layer, with no rows or supply shapes inside. flow/cri_top/floorplan.tcl
derives every figure below from the partition's abstract and the spine's synthesised area, so they
follow the design. The figures here are those of commit 15da23e.

.. list-table:: Placement (um, origin at the south-west corner)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - x
     - y
     - Orientation or note
   * - ``u_part_sw``
     - 2.160 to 106.272
     - 4.050 to 65.610
     - MX
   * - ``u_part_se``
     - 116.208 to 220.320
     - 4.050 to 65.610
     - MX
   * - ``u_part_nw``
     - 2.160 to 106.272
     - 135.810 to 197.370
     - R0
   * - ``u_part_ne``
     - 116.208 to 220.320
     - 135.810 to 197.370
     - R0
   * - spine corridor
     - 0 to 177.984
     - 67.500 to 133.920
     - top-level cells only
   * - notch
     - 177.984 to 222.480
     - 67.500 to 133.920
     - blockage on all layers
   * - descriptor table A, B
     - 11.988 and 30.348 (each 8.36 wide)
     - 86.670 to 114.670
     - both MY, pins facing east, each with a 3.13 um strip for hold buffers at its pin edge

Sizes
-----

The partition is the first cut of 112 x 66 um scaled by 0.93 on both sides, 104.112 x 61.560 um,
which its first synthesis (13,114 cells) fills to 52% with macros. The widths add up as
2.160 + 104.112 + 9.936 + 104.112 + 2.160 = 222.480 um on the site and track grid of 0.432 um, so the
channel between the west and east pairs is 9.936 um, within the 12 um limit on top channels. The
notch is a fifth of the width deep (44.496 um on the site grid), so the spine stops at x = 177.984 um.

The corridor's height comes from the spine. Its synthesised cells, with scan flops swapped in and 5%
for repair, take 6,708 um². With the two descriptor macros, their halos and hold-buffer strips, the
corridor's rows and those of the centre channel hold them at 55% when the corridor is 65.93 um tall,
rounded up to 66.42 um of rows. The north and south channels are 4.05 um, so that the buffers of
the channel and credit ports have rows beside their pins outside the partitions' halos. The
heights then add up as 4.050 + 61.560 + 1.890 + 66.420 + 1.890 + 61.560 + 4.050 = 201.420 um. The notch is as tall as the
corridor. The first cut had a 30 um corridor for a spine of 14,000 cells; the spine's generator
holds about 36,000 logic cells (run record Sector generator rework), which is why the die is taller.

.. list-table:: Areas
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - um²
     - Share
   * - die (222.480 x 201.420)
     - 44,812
     - 100%
   * - four partitions (6,409 each)
     - 25,636
     - 57.2%
   * - spine corridor (177.984 x 66.420)
     - 11,822
     - 26.4%
   * - notch (44.496 x 66.420)
     - 2,955
     - 6.6%
   * - channels and edge margins
     - 4,398
     - 9.8%

Partition utilisation
---------------------

The target is 52% with macros. The four queue macros take 4 x 8.36 x 33.6 = 1,124 um², 18.5% of the
6,056 um² core. Synthesis gives 13,114 cells (2,036 flip-flops, 129 clock gates) of 1,733 um², the scan
swap adds 148 um², and taps and repair buffers bring placement to 51.1% (run record Partition: first synthesis and placement).
The partition has fewer cells than the 20,000 estimated, at the planned NSLOTS of 32.

Each macro input needs room for about five hold buffers, because the macro's 50 ps hold time is not
met by a flip-flop launch at the fast corner. ``wmask_in`` is tied high (every write is a whole
request), so 80 inputs are timed (enables, 7 + 7 address bits, 64 data bits). A soft blockage of
2.65 um beside each macro's pin edge keeps room for them.

Spine utilisation
-----------------

The spine synthesises to 43,633 cells, 36,031 without buffers, inverters and ties, against the
customer's estimate of 14,000 and the top's ceiling of 42,000 logic cells. Most of it is the sector
generator: two producers with four hash lanes and the row-start adders each, four contexts with
12-entry sector buffers, and the lane fill. The corridor and centre channel hold it at 55%.

.. list-table:: Corridor, west to east
   :header-rows: 1
   :widths: 18 82

   * - x (um)
     - Contents
   * - 0 to 12
     - west pins, reset synchronisers, APB registers and configuration copy
   * - 12 to 43
     - descriptor tables A and B with their hold-buffer strips, intake and walk queue around them
   * - 43 to 178
     - sector generator, lane registers, retire and the four steering banks, which placement puts
       beside their partitions' pin zones

Macros in the partition
-----------------------

The four queue macros form one row at mid-height (y = 12.96 to 46.56 um in partition coordinates),
one on the east side of each channel slice (a vertical quarter of the core, about 25.5 um wide), at
x = 17.1, 42.6, 68.1 and 94.7 um. Every macro has all its pins on its west edge (M4), so at R0 they
face the slice's own logic: the input register, queue state and pick of that channel. Every macro has
a 1.08 um halo and the hold-buffer strip at its pin edge. The age matrix, shared by the four picks,
is placed by the tool, which puts it in the middle band between the slices.

Pins
----

Channel pins are on the partition's outer edge over their slice, and the top's channel pins are on
the die edge straight across from them, on the same layer. Spine-side pins are in the western 60 um
of the spine-facing edge (the last at x = 58.5 um), at x = 4.2 to 62.6 um for the west pair and 118.2
to 174.7 um for the east pair. The east pair's zone then ends 3.3 um short of the notch, and one
abstract serves all four instances.

.. list-table:: Pin counts against track pitch
   :header-rows: 1
   :widths: 34 10 26 30

   * - Edge
     - Pins
     - Span and layers
     - Tracks, use
   * - partition outer edge
     - 264
     - 104 um, M5 (0.048 um)
     - 2,169 tracks, 12%
   * - partition spine-side zone
     - 364
     - 60 um, M5 (0.048 um)
     - 1,250 tracks, 29%
   * - top north and south edges (each)
     - 528
     - 2 x 104 um, M5
     - 4,338 tracks, 12%
   * - top west edge
     - 268
     - 66 um (the corridor), M4 (0.048 um) and M6 (0.064 um)
     - 1,383 + 1,037 tracks, 11%

The partition's 364 spine-side pins are 300 inputs (request data 256, request valids 4, allocate
broadcast 6, credit limits 24, clock, two resets, scan enable and 4 scan inputs) and 64 outputs (issue events 24,
``slot_busy`` 32, ``credit_error`` 4, scan outputs 4). The outer edge carries 4 x (64 + 1 + 1)
channel pins. On the top's west edge are the descriptor port (135), retire (6), APB (81), clocks and
resets (5) and scan (41). The east edge has no pins.

Wire lengths
------------

Each bank's registers connect straight to its partition's pins, so placement puts them in the strip
of corridor beside that partition's pin zone, a few um of wire and the 1.89 um channel from the pin in
every instance. The long haul is inside the spine: the east zone starts 114 um east of the west zone,
and the lane registers reach the farthest bank over about 100 um in one cycle. The partitions' first
port budgets follow from these lengths (the Port budgets document, which scripts/budget.py writes). Both ends of
every spine-side path are registers.

About 470 signals cross the corridor between the generator and the east zone: the four lanes
(4 x 69), the allocate broadcast (6), the east pair's credit limits (48), issue events (48), busy
vectors (64), credit error bits (8), scan chains (16) and resets. The 66 um corridor has about 1,380
horizontal M4 tracks and 1,040 M6 tracks, so these take under a fifth of them.


Clocks
======

``clk`` (1.25 ns) and ``pclk`` (4.0 ns) are asynchronous to each other and enter on the west edge. In
shift mode both run at 10 ns with ``scan_en`` high.

The top-level ``clk`` tree runs east along the corridor and reaches the spine registers, the two
table macros and the clock pins of the four partitions. Each partition builds its own tree from its
clock pin. The east pair's clock pins are 122 um farther along the corridor than the west pair's, and
the top tree balances the four pins with each partition's insertion delay from its timing model.
The macros' ``rclk`` and ``wclk`` are leaves of the register tree, balanced with the flip-flops, not
a separate macro tree. The register tree's centre lies east of the spine's middle, so the leaves of
the intake's and the retire unit's port registers at the west edge need long wires, and the wire
buffers that repair puts on them would make those leaves late; the flow hangs each such branch
higher up the tree, so that the port registers stay within the port skew limit of the mean.
``pclk`` drives only the APB registers and the ``pclk`` side of the
configuration copy at the west end.

Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``cri_clock_gate``, with ``scan_en`` on the test enable.
Every register bank with an enable is gated: the per-slot queue state, the age matrix rows, the
context registers and sector buffers, and the configuration and APB registers.

Only ``cri_cfg_sync`` (the handshake, the data that it qualifies and the status bits) and the three
reset synchronisers cross between ``clk`` and ``pclk``. Each crossing is constrained with
``set_max_delay -ignore_clock_latency`` of one core period (1.25 ns) and ``set_false_path -hold``.


Resets
======

All flip-flops have synchronous resets, since no ASAP7 scan flop has an asynchronous one. Each reset
pin passes a two-flop synchroniser in the spine. The core and link resets then pass one register in
each bank and one at the partition edge. The spine's own core logic enters core reset one edge before
the partitions and leaves it at the same edge, so it never runs while they are in reset. The clocks must run
during reset. The cycle-level behaviour at the ports is given in the Hoverfly-CRI interface
specification, section Resets at the ports.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n`` (core)
     - every descriptor in flight, without a retire pulse, with the contexts, walk queue, queues,
       age matrices, busy and retire state, and the core shadows of masks and limits. The
       intake stays closed until the configuration copy that follows the reset has loaded.
     - credit counters, credit input registers, ``credit_error`` bits and output registers, so
       credits for requests issued before the reset are still counted. A request already picked
       still leaves. All APB registers are kept.
   * - ``link_rst_n`` (credit link)
     - credit input registers, credit counters, credit-available bits, ``credit_error`` bits,
       pick-valid and output registers. No request is picked while it is low, and a request picked
       as it takes effect is dropped.
     - queued requests, which issue after the release, and all descriptor, slot and retire state
   * - ``presetn`` (APB)
     - APB registers to their reset values. The first copy after it loads the reset limits at once
       and carries the reset masks as a commit, which load once the slots have drained
     - all core state, and a copy in flight (section Configuration)

The link reset is asserted together with the crossbar's buffers and at power-up. Requests held by
the crossbar, and any dropped as the link reset takes effect, are lost with it. Their slots still
retire. The core reset does not touch the link, because a credit pulse carries no identity and a
counter cleared under requests still held by the crossbar would let more requests go than it has
buffers.


Power
=====

The supply is one VDD and one VSS. A partition uses M1 to M6: M1 and M2 rails along the cell rows,
M5 straps (0.12 um wide, 5.4 um pitch) and M6 straps (0.288 um wide, 5.4 um pitch). The M5 straps run
on over the queue macros and connect to the macros' M4 supply stripes. The M6 straps are the
partition's supply pins. The top routes signals on M2 to M7 and carries its power mesh on M8 and M9.
M8 straps run over the partitions' M6 pins and join them through stacked vias. Over the corridor
the top has the same M1, M2, M5 and M6 grid as a partition for its own cells and the table macros,
tied to the mesh. The mesh stops at the edges of the notch.

Static IR drop is limited to 3% of the supply per rail, split as 1.0% inside a partition and 2.0% at
the top, because the drops of the two levels add. At the 0.7 V typical supply at which the drop is
checked, these are 7 mV and 14 mV.

The top is fed from the SM's bumps, one 40 um grid for each rail, VDD at (20 + 40i, 20 + 40j) um
and VSS at (40 + 40i, 40 + 40j) um from the die's corner. Every bump whose centre lies on the die
and outside the notch counts, which gives 28 VDD and 23 VSS bumps. The M9 straps alternate between
the rails every 4 um, so each bump lands on straps of its own rail. A bump's pad is taken as 16 um
square, which leaves 4 um to the nearest pad of the other rail, and it joins every M9 strap of its
rail whose centre line it covers (three straps). Sign-off is given the feed points along those
straps under the pad, every 2 um (scripts/bump_sources.py writes them). A single point per bump
would put the whole bump current into one strap at one via stack, and the drop next to that point
would then be the model's and not the grid's.

Each queue macro is taken as 1.0 mW and each table macro as 0.6 mW, 4.0 mW per partition and 1.2 mW
in the spine. These are estimates from the abstract models. The cell power comes from the workload
run on the final netlist.


Test
====

Every flip-flop is on a scan chain. Scan flops are swapped in after floorplan and the chains are
stitched in placement order. Chains never mix the two clocks.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 22 48 30

   * - Top chain
     - Passes through
     - Clock, length (estimate)
   * - 4p + j (0 to 15)
     - chain j of partition p (``scan_in[4p+j]`` to ``u_part.scan_in[j]``,
       ``u_part.scan_out[j]`` to ``scan_out[4p+j]``)
     - ``clk``, about 650 flops
   * - 16, 17, 18
     - the spine's core chains
     - ``clk``, about 1,700 flops
   * - 19
     - the spine's APB chain
     - ``pclk``, about 600 flops

The spine's core chains set the shift time, about 17 us per load at 100 MHz. No chain ends on the
first stage of a synchroniser, so that a scan output never follows a flop that samples an
asynchronous input. In the RTL the scan outputs are tied low, and the flow stitches the chains.


Verification
============

The specification and a Python reference model come before the RTL. Two Murphi models, run by
``make model``, check the slot life cycle between the spine and the partitions and the partition's
pick pipeline for ownership, data, order and deadlock. The self-checking top-level testbench drives
only the ports of ``cri_top`` and has these runs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Checks
   * - ``test=workload``
     - sustained traffic with rows of 1, 2, 3, 5 and 64 sectors under even hashing, giving ``sector_rate``
   * - ``test=channel_rate``
     - every sector on one channel, two or more descriptors in flight, giving ``channel_rate``
   * - ``test=credit_latency``
     - a starved channel, giving ``credit_latency``
   * - ``test=lane_fill``
     - rows of 2 and 3 sectors at a stride of 17 sectors, many descriptors in flight, rate near 4
   * - ``test=back_to_back``
     - 200 or more back-to-back one-group and two-group descriptors, with empty descriptors mixed in,
       each retiring once
   * - ``test=starved_retire``
     - channels without credit for long stretches, with no retire before the last request of its slot
   * - ``test=retire_rotation``
     - every slot finished within a few cycles, then 3,000 empty descriptors back to back, with every
       slot retired at most ``NSLOTS`` + 1 cycles after its last request
   * - ``test=random``
     - random committed masks and descriptors, all slots full, address wrap past bit 42, random
       credit delays, and the reference model's vectors
   * - ``test=core_reset``
     - core reset alone in mid-traffic with credits outstanding, eight times or more, and a descriptor
       offered in the first cycle after the reset ends
   * - ``test=link_reset``
     - link reset alone in mid-traffic with no request uncounted, and an access in the first cycle after
   * - ``test=apb_reset``
     - APB reset alone in mid-traffic and during a copy, and an APB access in the first cycle after
   * - ``test=apb_reset_drain``
     - APB reset during a mask commit's drain, with the intake closed until the commit's masks load
   * - ``test=apb_reset_limit0``
     - APB reset while a channel's limit is 0 with its requests queued, which must drain and reopen
   * - ``test=apb_regs``
     - reset values, access errors, back-to-back writes and a mask commit during traffic, a limit
       change from 16 to 8, credit error status

The figures and how they are measured are given in the Hoverfly-CRI interface specification, section
Bench figures. ``make sim-nslots16`` runs every test again with ``NSLOTS`` at 16.


Sizing
======

The per-slot queue state, the age matrix and the per-slot spine state scale with ``NSLOTS``, and any
value from 16 to 32 gives the same rate. At the planned 32 the first syntheses give 13,114 cells per
partition and 43,633 in the spine, 96,089 in all against the estimate of about 94,000, so
``NSLOTS`` stays at 32. The split differs from the estimate (20,000 a partition and 14,000 in the
spine): the partition's queues are in the macros, and the sector generator that the throughput needs
is most of the spine.
