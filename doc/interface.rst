=============================
Hoverfly-CRI interface
=============================

``cri_top`` meets the SM's asynchronous copy unit on the west edge, where descriptors come in and
retire pulses go back, and the L2 crossbar on the north and south edges, where each of 16 request
channels sends requests and receives credits. An APB port on its own clock sets the hash masks and
credit limits. The partition, ``cri_part``, has its own ports toward the spine and the crossbar,
which are listed at the end. Structure and pipeline are in the Hoverfly-CRI specification.

In the timing rules below, cycle k is the ``clk`` cycle that follows rising edge k, and a register
loaded at edge k shows its value in cycle k. Active-low resets are "asserted" when low.


Top-level ports
===============

Descriptor, retire, APB, clock, reset and scan ports are on the west edge. Channels 0 to 7 with their
credits are on the north edge and channels 8 to 15 on the south edge. The east edge has no ports.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 9 10 46

   * - Port
     - Dir
     - Width
     - Clock
     - In reset
     - Function
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - core reset, active low
   * - ``link_rst_n``
     - in
     - 1
     - async
     -
     - credit link reset, active low, asserted with the crossbar's buffers
   * - ``pclk``
     - in
     - 1
     -
     -
     - APB clock, 4.0 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     -
     - APB reset, active low
   * - ``desc_valid``
     - in
     - 1
     - ``clk``
     -
     - a descriptor is offered
   * - ``desc_data``
     - in
     - 128
     - ``clk``
     -
     - the descriptor
   * - ``desc_ready``
     - out
     - 1
     - ``clk``
     - 0 (core)
     - a descriptor can be taken this cycle
   * - ``desc_slot``
     - out
     - 5
     - ``clk``
     - 0 (core)
     - the slot that a handshake in this cycle allocates
   * - ``retire_valid``
     - out
     - 1
     - ``clk``
     - 0 (core)
     - one slot retires this cycle
   * - ``retire_slot``
     - out
     - 5
     - ``clk``
     - 0 (core)
     - the retiring slot
   * - ``chan_valid``
     - out
     - 16
     - ``clk``
     - 0 (link)
     - bit c: a request on channel c this cycle
   * - ``chan_data``
     - out
     - 1024
     - ``clk``
     - 0 (link)
     - channel c's request in bits 64c+63 to 64c while ``chan_valid[c]`` is high, and zero while it
       is low
   * - ``chan_credit``
     - in
     - 16
     - ``clk``
     -
     - bit c: one credit returned for channel c
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     -
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     -
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     -
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - 0 (APB)
     - read data, meaningful when ``apb_pready`` completes a read
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - 0 (APB)
     - completes the transfer
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - 0 (APB)
     - the transfer failed, with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     -
     -
     - shift enable and the clock gates' test enable, low in functional mode
   * - ``scan_in``
     - in
     - 20
     - shift
     -
     - chain inputs: 4p+j for chain j of partition p, 16 to 18 spine core, 19 spine APB
   * - ``scan_out``
     - out
     - 20
     - shift
     - not reset
     - chain outputs, numbered as ``scan_in``


Formats
=======

.. list-table:: Descriptor (``desc_data``)
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 47:0
     - base byte address (bits 4:0 ignored)
   * - 79:48
     - row stride in bytes, unsigned (bits 4:0 ignored)
   * - 91:80
     - row length in sectors
   * - 103:92
     - row count
   * - 111:104
     - request attributes, copied into every request
   * - 127:112
     - reserved, ignored

.. list-table:: Request (``chan_data``, one channel)
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 42:0
     - sector address (byte address bits 47:5)
   * - 47:43
     - slot
   * - 55:48
     - attributes
   * - 63:56
     - zero

A descriptor walks row 0 columns 0 to length-1, then row 1, and so on. The sector address of row r,
column k is ((base >> 5) + r * (stride >> 5) + k) mod 2^43, so an address that runs past bit 42
wraps. A descriptor with row length 0 or row count 0 is empty. It is accepted, issues no request and
retires once.

Each sector goes to channel c, where bit i of c (i = 0 to 3) is the parity of (sector address AND
mask i). After reset mask i has only bit i set, so consecutive sectors rotate over all 16 channels.


Descriptors and retire
======================

A descriptor transfers in a cycle in which ``desc_valid`` and ``desc_ready`` are both high, and
``desc_data`` is sampled in that cycle. ``desc_slot`` in the same cycle names the slot given to it.
``desc_ready`` and ``desc_slot`` are registers and do not depend on ``desc_valid`` in the same cycle.
The copy unit may raise or drop ``desc_valid`` at any time, and one descriptor can transfer in every
cycle.

``desc_ready`` is low while all slots are allocated, while the core is in reset and until the
configuration copy that follows a core reset has loaded, and while a mask commit drains. In every
other cycle it is high, so when all slots are allocated and one retires in cycle n, ``desc_ready``
is high in cycle n + 1. After a mask commit's drain, ``desc_ready`` is high from the second cycle
after the last retire pulse, so a commit can hold it low for one cycle with no slot left to drain.
After a core reset it is high at most 41 cycles after edge r + 4 (section Resets at the ports)
while ``pclk`` runs and ``presetn`` is high. ``desc_slot`` is meaningful only while ``desc_ready``
is high, and it is 0 in reset. The slot on ``desc_slot`` in a handshake is always free: it has never
been allocated, or its last allocation has retired in an earlier cycle. The CRI takes the lowest
free slot, but which free slot is given is left open for verification.

The first request of a descriptor accepted in cycle h is presented in cycle h + 9 or later, after
its allocate broadcast has reached every partition.

``retire_valid`` is high for one cycle for each retiring slot, with the slot on ``retire_slot``.
Retire pulses may come in consecutive cycles, at most one a cycle, in any order. Each accepted
descriptor retires once, unless a core reset drops it, and only after every one of its requests has
been presented on its channel. The retire pulse comes two or more cycles after the cycle of the
slot's last ``chan_valid``. Unless a link reset dropped one of the slot's requests, it also comes at
most ``NSLOTS`` + 1 cycles after that cycle (33 at 32 slots), since the retire pick takes the slots
in turn from the one after the last slot retired.


Channels and credits
====================

``chan_valid[c]`` is high for one cycle for each request on channel c, and ``chan_data`` carries the
request in that cycle. A channel carries at most one request a cycle, and requests may follow each
other in consecutive cycles. Every sector of every accepted descriptor that is not dropped by a reset
is presented once, on its hashed channel, with the descriptor's slot and attributes.

``chan_credit[c]`` high in one cycle returns one credit for channel c. A pulse held for n cycles
returns n credits. The CRI counts, per channel, the requests presented less the credits returned, and
limits that count to the channel's credit limit (register ``LIMITc``). Counting starts from zero when
a link reset ends. At every cycle t, the requests presented on channel c in cycles up to t, less the
credits accepted on c in cycles up to t - 4, do not exceed the limit of c. A credit is accepted
unless it is spurious (below) or discarded by a link reset (section Resets at the ports).

A credit in cycle m therefore allows a request in cycle m + 4 at the earliest. When a channel is at
its limit with a request waiting and one credit arrives in cycle m, the request is presented in
cycle m + 4.

A credit is spurious when nothing is left to credit. Precisely, a credit in cycle m is ignored when
the requests presented on c up to cycle m + 2 have all been matched by earlier accepted credits. An
ignored credit sets bit c of ``CREDIT_ERR``, which stays set until the next link reset.

The crossbar's obligations at these ports are given in the Hoverfly-CRI integration notes, section
Credit protocol.


APB and registers
=================

The port is APB with ``pready`` and ``pslverr`` and one wait state. A transfer has a setup cycle
(``psel`` high, ``penable`` low) and an access phase (``psel`` and ``penable`` high). ``pready`` is low
in the first cycle of the access phase and high in the second, which completes the transfer. The
transfer is performed at the edge that ends the first cycle of the access phase: a write takes
effect there, and read data and ``pslverr`` are captured there and are valid in the second cycle.
``prdata`` is 0 after a write and after an error. ``pready`` is low outside the second cycle and
while the APB logic is in reset. Addresses are byte addresses and ``paddr[1:0]`` is ignored.

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 14 8 12 52

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000 + 8i
     - ``MASKi_LO`` (i = 0 to 3)
     - RW
     - 1 << i
     - [31:0] staged hash mask i, bits 31:0
   * - 0x004 + 8i
     - ``MASKi_HI``
     - RW
     - 0
     - [10:0] staged hash mask i, bits 42:32
   * - 0x020
     - ``CFG_CTRL``
     - W
     -
     - [0] write 1 to commit the staged masks (0 has no effect)
   * - 0x024
     - ``CFG_STATUS``
     - R
     -
     - [0] copy busy: a copy is requested, pending or in flight. [1] mask commit pending: a commit,
       or the masks of an APB reset, not yet loaded by the core
   * - 0x028
     - ``CREDIT_ERR``
     - R
     - 0 (link)
     - [15:0] sticky spurious-credit bit per channel, cleared only by a link reset
   * - 0x040 + 4c
     - ``LIMITc`` (c = 0 to 15)
     - RW
     - 8
     - [5:0] credit limit of channel c

Any other offset, a write to a read-only register and a read of ``CFG_CTRL`` complete with
``pslverr`` high and have no effect. Unimplemented bits read as 0 and ignore writes. Registers read
back the values written on the APB side, not the values loaded in the core. ``CREDIT_ERR`` reaches
``pclk`` through a two-flop synchroniser. A spurious credit in cycle m sets the core's bit at ``clk``
edge m + 3, and every transfer performed at the fourth ``pclk`` edge after that edge, or later,
reads it. After a link reset the bit reads 0 in the same way, counted from ``clk`` edge n + 2.

The staged masks do not affect hashing until they are committed. A limit write, a commit, the end of
an APB reset and the end of a core reset each start a configuration copy of all masks and limits into
the core. A copy started while another is busy is held pending and starts when that one completes,
and several pending starts merge into one. The core loads a copy's limits as soon as it sees the
copy. ``CFG_STATUS[0]`` reads 1 in every transfer after the limit write, the commit or the APB
reset's release, and falls when the last copy has loaded. A copy that does not drain has loaded, and
``CFG_STATUS[0]`` reads 0 if no other copy follows, at most 14 ``pclk`` cycles after the transfer
that started it. From the time software reads ``CFG_STATUS[0]`` as 0 after a limit write, the new
limit holds. Before that either the old or the new limit may hold.

To change the masks, software writes the ``MASKi`` registers, writes 1 to ``CFG_CTRL`` and polls
``CFG_STATUS`` until it reads 0. When the commit's copy reaches the core, its limits load at once and
the intake closes (``desc_ready`` low). The masks load once every allocated slot has retired, and the
intake then reopens. The masks committed are the staged values at the ``pclk`` edge that launches the
copy. A mask write made after the ``CFG_CTRL`` write and before ``CFG_STATUS[1]`` reads 0 may or may
not be in the commit, and is otherwise staged for the next one. Every descriptor is hashed with one
set of masks. A descriptor accepted before the ``CFG_CTRL`` write completes uses the old set, one
accepted after ``CFG_STATUS`` reads 0 uses the new set, and one accepted in between may use either.


Port timing
===========

Budgets are the share outside the block, counted from the mean clock arrival at the port registers,
with a minimum of 0.

.. list-table::
   :header-rows: 1
   :widths: 22 44 14 20

   * - Group
     - Ports
     - Mode, clock
     - Budget
   * - descriptor in
     - ``desc_valid``, ``desc_data``
     - func, ``clk``
     - 500 ps input
   * - descriptor out
     - ``desc_ready``, ``desc_slot``
     - func, ``clk``
     - 500 ps output
   * - retire
     - ``retire_valid``, ``retire_slot``
     - func, ``clk``
     - 500 ps output
   * - channels
     - ``chan_valid``, ``chan_data``
     - func, ``clk``
     - 650 ps output
   * - credits
     - ``chan_credit``
     - func, ``clk``
     - 625 ps input
   * - APB in
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - func, ``pclk``
     - 1.6 ns input
   * - APB out
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - func, ``pclk``
     - 1.6 ns output
   * - resets
     - ``rst_n``, ``link_rst_n``, ``presetn``
     - all
     - asynchronous, at most 1.25 ns to the first synchroniser stage
   * - scan
     - ``scan_en`` and ``scan_in`` in, ``scan_out`` out
     - shift, 10 ns
     - 2.5 ns input and output, against ``clk`` for chains 0 to 18 and ``pclk`` for chain 19


Resets at the ports
===================

Each reset pin is synchronised inside. For ``rst_n`` and ``link_rst_n``, let n be the first ``clk``
edge that samples the pin low and r the first that samples it high again. The partitions hold their
reset values from edge n + 4 and the spine's core logic from edge n + 3, and both run again from
edge r + 4. For ``presetn`` the APB logic holds its reset values from ``pclk`` edge n + 2 and runs
again from edge r + 2. A pin that changes close to an edge may be sampled one edge later. No port
accepts a transfer while the logic behind it is in reset. The clocks must run while a reset is
asserted. Otherwise ``pclk`` may stop while ``presetn`` is high, and ``clk`` while ``rst_n`` and
``link_rst_n`` are high. Core traffic does not need ``pclk``, and APB transfers complete without
``clk``. A configuration copy waits for both, and ``CFG_STATUS`` shows it busy meanwhile. Each reset
must stay low for at least 8 cycles of its own clock.

The crossbar must hold its own buffers in reset for as long as ``link_rst_n`` is low. The partitions
see the pin four edges late, so a pulse shorter than 8 cycles would let the crossbar, already out of
reset, take a request that the partition presents after its credit counter has been cleared. The
crossbar must accept requests again by the time ``link_rst_n`` rises.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Port
     - ``rst_n`` alone
     - ``link_rst_n`` alone
     - ``presetn`` alone
   * - ``desc_ready``, ``desc_slot``
     - low (slot 0) from cycle n + 3. After the release, low until the configuration copy after the
       reset has loaded, which needs ``pclk`` running and ``presetn`` high. A descriptor offered in
       the first cycle after the release waits for it.
     - unaffected
     - low while the reset's mask copy drains the slots, then high
   * - descriptors in flight
     - dropped without a retire pulse, including any accepted up to cycle n + 2
     - kept, and they retire as usual
     - kept, and they finish with the old masks
   * - ``retire_valid``
     - pulses possible up to cycle n + 2, then none for the dropped slots
     - unaffected
     - unaffected
   * - ``chan_valid``
     - requests picked before the reset are presented, the last in cycle n + 4, and then none until
       new descriptors are accepted
     - low from cycle n + 4 to cycle r + 5. Requests held by the crossbar, and the one request per
       channel picked at edge n + 3, as the reset takes effect, are lost, and their slots still
       retire. Queued requests go out after the release.
     - unaffected
   * - ``chan_credit``
     - still counted, so credits for requests issued before the reset are taken, including one in
       the first cycle after the release
     - pulses in cycles n + 2 to r + 1 are discarded without a trace. From cycle r + 2 the counters
       run from zero, so a pulse before the first request after the release is spurious and sets
       its ``CREDIT_ERR`` bit
     - unaffected
   * - APB
     - unaffected. The core's loaded masks and limits return to reset values until the copy after
       the reset reloads them. That copy carries the masks of the last commit, not masks staged
       since. ``CFG_STATUS[0]`` reads 1 in every transfer performed from the ninth ``pclk`` edge
       after ``clk`` edge n + 3 until that copy has loaded. ``CFG_STATUS[1]`` is not raised by the
       reset: with no commit or APB reset outstanding it reads 0 throughout. If one is still
       outstanding as the reset begins (bit 1 then already reads 1), bit 1 stays 1 until the core
       has left its reset and its acknowledge has crossed back to ``pclk``, or, if that copy
       starts only after the reset, until it has loaded
     - unaffected, but ``CREDIT_ERR`` clears
     - registers to reset values from ``pclk`` edge n + 2, except ``CREDIT_ERR``, which belongs to
       the link and is kept. A transfer performed at edge n + 1 or earlier completes as usual (a
       write among them is then overwritten by the reset). One whose access phase reaches edge
       n + 2 waits with ``pready`` low and is performed at edge r + 2. A transfer that the master
       abandons during the reset has no effect. ``CFG_STATUS`` reads 3 from the release until the
       reset's copy has loaded. A copy in flight completes before the reset's copy, with one
       exception (see Where requests meet)

At power-up all three resets are asserted together.

The core loads only a configuration copy whose request it has seen rise after its own reset ended.
A request already raised when the core leaves reset is left unloaded and withdrawn, and the copy
that follows it loads instead. This covers a copy launched from the ``pclk`` side's power-up state
before the APB reset takes effect, so after a power-up the intake opens with the reset masks and
limits, loaded by the copy that follows the later of the ``rst_n`` and ``presetn`` releases.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - two lanes on one channel in one cycle
     - does not occur: the generator never sends two sectors to one channel in a cycle, so a
       channel receives at most one request a cycle
   * - a queue write and a pick on one slot and channel in one cycle
     - both take effect, and the pick takes the oldest entry, never the one being written
   * - a slot's retire and its next allocation
     - never in one cycle. A slot that retires in cycle n can be given on ``desc_slot`` from cycle
       n + 1. Its queues are empty by then, and the new allocate broadcast makes it the youngest slot
       in every partition
   * - a handshake and a retire in one cycle
     - both take effect. They always name different slots
   * - two channels in one cycle
     - each picks on its own, by the age order (the same in every partition), its own credit count
       and its own queue. Both may send requests of the same slot in the same cycle
   * - a credit with nothing outstanding
     - ignored, and sets ``CREDIT_ERR[c]``
   * - a credit and a request picked at the same edge
     - the count is unchanged. If it was zero before that edge, the credit is ignored (and flagged)
       and the count becomes one
   * - a credit and a new limit reaching a channel in one cycle
     - both take effect: the count after the credit is compared with the new limit. The cycle in
       which a limit reaches the channel is not visible at the ports, so until ``CFG_STATUS`` reads 0
       either limit may hold (section APB and registers)
   * - a channel at its limit
     - no request until a credit arrives
   * - a limit lowered below the count outstanding
     - no request until the count falls below the new limit
   * - a limit write or a commit during a configuration copy
     - a further copy is marked pending and starts when the current one completes. A second commit
       therefore drains the slots accepted after the first one loaded
   * - a limit or mask write at the ``pclk`` edge that launches a copy
     - the copy takes the values from before the write. A limit write starts a further copy, and a
       mask write waits for the next commit. The launch is not visible at the ports, so the order is
       free
   * - a read of ``CFG_STATUS`` or ``CREDIT_ERR`` in the cycle in which it changes
     - the read returns the value before its capture edge, and the change shows in the next
       transfer. Both follow events in the ``clk`` domain, so the order is free
   * - an APB reset during a copy
     - the copy completes, then the reset's copy follows, so a mask commit that is draining keeps
       the intake closed until its masks have loaded. The exception is a copy in flight while the
       core has loaded no copy since its reset. The APB reset abandons that copy and the reset's
       own copy follows. The core may still load the abandoned copy if its request rose after the
       core's reset ended, never otherwise (section Resets at the ports)
   * - a mask commit with descriptors in flight
     - the limits load and the intake closes, the slots drain, the masks load, and the intake
       reopens
   * - a core reset during a mask commit's drain
     - the reset empties the slots and leaves the commit's copy unloaded. The copy that follows the
       reset carries the committed masks, so the intake opens with them. ``CFG_STATUS[1]`` falls
       before that copy, once the core has left its reset, and ``CFG_STATUS[0]`` shows the copy
   * - a core reset and a link reset overlapping
     - each clears its own state as it would alone, and no request is picked while either is low
   * - order of requests
     - within one slot and one channel, walk order. Across slots on a channel, the pick takes the
       request of the slot whose descriptor was accepted earliest (its handshake cycle) among those
       whose requests wait in the channel's queue (at most four per slot), so requests that have all
       arrived leave oldest slot first. When a request reaches the queue is up to the generator, so
       between requests that arrive at different times the order is free. Across channels, free
   * - order of retire pulses
     - free, at most one a cycle
   * - a retire pulse and the last request of its slot
     - the retire pulse comes two or more cycles and at most ``NSLOTS`` + 1 cycles after the slot's
       last ``chan_valid``

A credit limit of 0 stops its channel. Slots with requests on that channel do not retire until the
limit is raised, and a mask commit made meanwhile cannot complete, because a later limit write or
APB reset waits behind it. With no commit draining, an APB reset returns the limit to 8 as soon as
the core sees the reset's copy.


Partition ports
===============

The partition's spine-side ports face the spine and its channel ports face the outer edge. Every
input and output is registered at the partition edge. Local channel j uses bits 64j+63 to 64j of
``wr_data`` and ``chan_data``, bits 6j+5 to 6j of ``credit_limit`` and bits 5j+4 to 5j of
``iss_slot``.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 67

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, synchronous, from the spine's bank register
   * - ``link_rst_n``
     - in
     - 1
     - link reset, synchronous, from the spine's bank register
   * - ``scan_en``
     - in
     - 1
     - shift enable and clock gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains 0 to 3
   * - ``wr_valid``
     - in
     - 4
     - a request for local channel j
   * - ``wr_data``
     - in
     - 256
     - the requests, 64 bits a channel
   * - ``alloc_valid``, ``alloc_slot``
     - in
     - 1, 5
     - allocate broadcast: make the slot youngest
   * - ``credit_limit``
     - in
     - 24
     - credit limit per channel in the core domain, which changes after an APB write and is timed as an
       ordinary one-cycle path
   * - ``iss_valid``, ``iss_slot``
     - out
     - 4, 20
     - issue event per channel, loaded at the pick edge
   * - ``slot_busy``
     - out
     - 32
     - bit s: slot s has a request queued on some channel
   * - ``credit_error``
     - out
     - 4
     - sticky spurious-credit bit per channel, cleared by ``link_rst_n``
   * - ``chan_valid``, ``chan_data``
     - out
     - 4, 256
     - requests toward the crossbar
   * - ``chan_credit``
     - in
     - 4
     - credit pulses from the crossbar

The single partition constraint set gives these ports their budgets. The first budgets come from
the floorplan's wire lengths, the flat run of all four instances sets the final ones, and both are
kept in the document Port budgets with each instance's worst flat slack.


Bench figures
=============

The top-level testbench measures five figures at the ports. Its crossbar model returns credits and
its copy unit model keeps ``desc_valid`` high.

.. list-table::
   :header-rows: 1
   :widths: 16 16 52 16

   * - Figure
     - Run
     - Measured as
     - Goal
   * - ``sector_rate``
     - ``test=workload``
     - Requests per cycle over all 16 channels (the ``chan_valid`` bits counted) in the steady
       window, from the 64th handshake to the last. Reset masks and limits. Descriptors have rows of
       1, 2, 3, 5 and 64 sectors in turn, 64 or more sectors each, and a row stride of the row length
       plus a multiple of 16 sectors, so that consecutive walk positions fall on consecutive
       channels. Each credit returns 1 to 8 cycles after its request.
     - 3.96 or more
   * - ``channel_rate``
     - ``test=channel_rate``
     - Requests per cycle on channel 0 over 1,000 cycles starting 100 cycles after its first
       request. All four masks are committed as 0, so every sector goes to channel 0, and two or more
       descriptors of 256 sectors or more are in flight. Each credit returns in the cycle after its
       request.
     - 0.99 or more
   * - ``credit_latency``
     - ``test=credit_latency``
     - Cycles from the cycle in which a single credit pulse is on ``chan_credit[c]`` to the cycle in
       which the request it enables is on ``chan_valid[c]``, on a channel held at its limit with
       requests waiting. The design gives 4.
     - 6 or less
   * - ``lane_fill_rate``
     - ``test=lane_fill``
     - Requests per cycle over all channels in the steady window, as for ``sector_rate``, with reset
       masks and 120 descriptors of 2- or 3-sector rows (16 to 40 rows) at a row stride of 17
       sectors. Such a group puts two sectors on one channel, so the oldest context's prefix stops
       early and the younger contexts fill the lanes. The hashing is even, so the goal is the
       throughput goal.
     - 3.96 or more
   * - ``two_descriptor_rate``
     - ``test=channel_rate``
     - Requests per cycle on channel 0 over 400 cycles from 50 cycles after the first request of
       two descriptors of 512 sectors that are alone on it, with the masks of ``channel_rate``. Only
       two contexts then have work on the channel, so the figure holds the outstanding loop to its
       7 cycles.
     - 0.99 or more

