Protocol model checking
=======================

Two Murphi models check the slot life cycle and the partition's pick
pipeline as the RTL builds them. Both advance one clock edge per rule
firing, so every latency in them is the planned register count. Idle
fields are left undefined, which keeps the state count down and turns any
read of an empty entry into an error. ``make model`` builds each model with
rumur (4 threads), compiles the verifier with ``cc -O2 -mcx16`` and fails
when the verifier reports an error or runs past five minutes.

Slot life cycle
---------------

``model/murphi/slot_life.m`` holds the intake and walk queue, the walker
contexts with their outstanding counts, the retire delay line, the request
path (lane register, steering bank, partition input, queue write, pick,
output register), the allocate broadcast through the bank and input
registers, the age matrix, ``slot_busy``, issue events, the credit counter
and a crossbar that returns credits at any time. Queues are modelled as
FIFOs. The core reset goes through the spine register and the bank
register, so the spine is in reset two cycles before the partition and
leaves with it.

The age matrix keeps one bit per slot pair, as the RTL does. An allocate
rewrites every pair of its slot so that the slot is the youngest, and
nothing else changes the bits, not even a reset. Every power-up pattern
of the bits is therefore a start state. The slots are freed by the retire
alone, with no broadcast to the partitions.

Each edge may accept a descriptor of 0 to 3 sectors, start a core reset
and return a credit per channel. The hash is free, so the channel of every
produced sector is a free choice.

Sizes: 2 slots, 2 channels, 1 context, queue depth 2, credit limit 1,
``RETIRE_DELAY`` of 5.

An issue event with nothing outstanding and a credit with nothing counted
stop the check. The model also checks:

* a slot is reallocated only when no request or issue event of its last
  owner is in any stage or queue, and no context or retire timer holds it;
* the same holds when the allocate reaches the age matrix, because the
  rewrite of the slot's pairs would reorder any request left behind;
* a pick always chooses a slot that has a request, and that slot is the
  oldest ready slot in the order in which the intake allocated them;
* a queue write never finds its queue full;
* every request leaves once, with its slot, and in walk order within its
  slot and channel;
* the retire pulse comes only after every request of the slot has left;
* the crossbar never holds more requests than the credit limit, and the
  credit counter always equals the requests in the pick and output
  registers, in the crossbar and in the credit input register, also across
  a core reset;
* once descriptors and resets stop and credits return, every slot retires
  and every credit counter returns to 0 (rumur liveness property).

Requests still in the partition when a core reset starts belong to dropped
descriptors. They are marked, still leave and take credits, and are left
out of the order checks.

Pick pipeline
-------------

``model/murphi/pick_pipe.m`` holds one channel of a partition with all its
tables: the input registers for requests and the allocate broadcast, the
age matrix with one bit per slot pair and every power-up pattern,
the queue macro with per-slot head, tail and count, the pick-valid register
with the macro's read data, the output and issue event registers,
``slot_busy``, the credit input register, credit counter, credit-available
bit and ``credit_error``. The spine around it allocates, writes and
retires slots under its own outstanding count, which the issue events
lower two edges after the pick. A retired slot can be allocated again from
the next edge on. Core and link resets are registered once at the
partition, one cycle after the spine and the crossbar see them.

Only the stalls and bypasses of the plan are in it: a queue write and a
pick on one slot in one edge, a credit and a pick in one edge, no pick
while either registered reset is asserted, a core reset that leaves
pick-valid, the output register and the credit counter alone, and a link
reset that clears them and holds the credit-available bit low.

Sizes: 2 slots, queue depth 2, credit limit 2, up to 3 requests per slot
life.

The model checks that a pick always chooses a slot with a request and
takes the oldest ready slot in allocation order, that it never reads an
empty or unwritten entry or another slot's entry, that a write never lands
on an entry that still holds a request, that neither a reallocation nor the
allocate at the age matrix finds a request of the slot in the queue or the
pick pipeline, that every written request leaves once and in order per slot,
that the crossbar never holds more than the limit, that the credit counter
equals the requests it has counted, and that after any number of core and
link resets the channel drains to an empty queue, a zero counter and the
credit-available bit set once traffic and resets stop.

What the models leave out
-------------------------

Both models are cut to run in under five minutes.

* One walker context. Two contexts ran past five minutes (2.3 million
  states, 309 s, almost all of it in the liveness proof). Lane conflicts
  between contexts and the age order of contexts are left to the
  ``lane_fill`` and ``channel_rate`` bench runs.
* A context sends at most one sector per cycle instead of four.
* The pick pipeline has one channel, so two channels picking from one age
  matrix in one cycle are not covered. They read it without writing it.
* With two slots every pattern of the pair bits is an order. With more
  slots a power-up pattern can hold a cycle, which is harmless only because
  every slot with a request has been allocated since power-up. No model
  covers that case. The pick pipeline with three slots was stopped at the
  five-minute limit after more than 9.2 million states, with its search
  unfinished.
* Reset pulses are as short as the model allows (a core reset is asserted
  for one cycle at the spine, a link reset for two at the crossbar).
  Longer resets only hold the same registers cleared.
* The intake reopens one cycle after the core reset ends. The real intake
  waits for the configuration copy, which is slower, so the model is the
  harder case.
* The configuration copy, the APB side, hashing and addresses are not
  modelled. Credit limits are constant.

Decisions taken for the models
------------------------------

* The crossbar clears its buffers while its link reset is asserted and
  drops any request presented then.
* The partition's input registers are not reset, as in the RTL. A queue
  write takes effect only while the partition's registered core reset is
  released, and an allocate rewrites the age pairs in any cycle.
* The partition's issue event register is loaded at every edge, so it
  carries no event after an edge without a pick. Whether a core reset
  clears it does not matter because the spine is in reset then.
* After the queue of a slot empties, the FIFO of the slot life model
  starts from entry 0. The pick pipeline model keeps the real pointers.
* The retire decision is a register loaded at the edge after the slot is
  marked generated, so with ``RETIRE_DELAY`` = 5 it uses ``slot_busy`` as
  seen in the spine after the queue write of the last request.

Findings
--------

Neither model finds an error. The measured runs of ``make model`` are
below (4 threads).

=============  =========  ======  ==========================================
model          states     time    note
=============  =========  ======  ==========================================
slot_life      1,582,888  158 s   21 s search, the rest liveness proof
pick_pipe        329,648   50 s    7 s search, the rest liveness proof
=============  =========  ======  ==========================================

Each check was also seen to fail on purpose. The edges are clock edges
from the start state to the error in the trace that rumur printed.

=========  ==============================================  =====  ===============================================================
model      change                                          edges  first error
=========  ==============================================  =====  ===============================================================
slot_life  ``RETIRE_DELAY`` of 4                           9      retire before the slot's last request left
slot_life  core reset clears the credit counter            8      credit counter differs from the requests it counted
slot_life  allocate leaves the age pairs unchanged         13     pick passes over a slot allocated earlier
slot_life  allocate reaches the age matrix 3 edges late    7      age matrix reorders a slot that still has a request
pick_pipe  allocate leaves the age pairs unchanged         7      pick passes over a slot allocated earlier
pick_pipe  pick enabled with no ready slot                 1      pick chooses a slot that has no request
pick_pipe  spine retires with requests outstanding         6      slot reallocated while a request of its last owner is in flight
pick_pipe  core reset clears pick-valid and output         26     liveness: the channel never drains
pick_pipe  link reset pulse of one cycle at the crossbar   8      credit counter differs from the requests it counted
=========  ==============================================  =====  ===============================================================

The last row is a hazard of the interface, not of the model. The partition
sees ``link_rst_n`` several cycles after the pin (two synchroniser flops,
the bank register and the partition's own register). A request picked just
before the partition's registered link reset goes low is still presented on
``chan_valid`` one cycle later. If the crossbar has already left reset by
then, it takes that request while the partition clears its credit counter.
Its credit later arrives at a zero counter and sets ``credit_error``, and
the channel can place one request more than the limit into the crossbar.
The model therefore holds the link reset at the crossbar until the
partition has seen it. The interface must state a minimum low time for
``link_rst_n``: the pin-to-partition latency plus two cycles, for which 8
``clk`` cycles is enough. It must also state that ``chan_valid`` can stay
high for that many cycles after ``link_rst_n`` falls, and that the
crossbar drops those requests.

Bench coverage
--------------

===================================================  ==========================
case                                                 bench run
===================================================  ==========================
retire pulse against the slot's last ``chan_valid``   ``+test=starved_retire``
core reset with credits outstanding                   ``+test=core_reset``
link reset held for the minimum time in mid-traffic   ``+test=link_reset``
===================================================  ==========================

For ``+test=link_reset`` the testbench stalls one channel's credits so that
its counter sits at the limit minus one, lets one request be picked, and
pulls ``link_rst_n`` low in the cycle that request appears in the partition
pipeline. It holds the reset for exactly the minimum low time, returns no
credit during the reset, then accepts traffic at full rate. The check is
that ``credit_error`` stays clear and the channel never has more requests
in the crossbar than its limit. The window after the falling edge in which
``chan_valid`` may still be high is allowed, and requests in it are not
counted as delivered.
