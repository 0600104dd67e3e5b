=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, and each fault below
was shown with a failing case and then fixed in the Hoverfly-CRI specification. Rows R10 to R13 are
cases found after that review and rows D1 to D5 later changes to the architecture, which were checked
in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 31 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back one-group descriptors (16 sectors, reset masks). A context moved to its next
       slot while issue events for the old slot were still on their way. They matched nothing, the
       counts stayed up, and after four descriptors no lane could go.
     - high
     - Counts are cleared when a context loads a descriptor and go down only for events carrying
       its current slot. A new slot's queues are empty because its last holder retired.
     - ``test=back_to_back``: 260 descriptors of one or two groups, 16-sector ones among them,
       offered back to back. The run fails on a hang (``wait_idle``) or unless all 260 retire. Slot
       life-cycle model
   * - R2
     - A one-group descriptor on idle channels. The slot was marked generated three cycles after the
       send, before ``slot_busy`` showed the queue write, so the retire pulse came a cycle before the
       request left, and up to 50 cycles early on a channel without credit. A reallocated slot could
       then meet a stale queue entry.
     - high
     - The retire delay is the send-to-write latency plus the busy return, built from the same
       stage parameters, with its own row in the cycle table.
     - ``test=starved_retire``: with every channel, then each channel alone, held without credit,
       ``check_retire`` fails a retire less than two cycles after the slot's last ``chan_valid`` or
       before all its requests have left. Slot life-cycle model
   * - R3
     - One descriptor with rows of 1, 2, 3 or 5 sectors under even hashing. Groups stopped at row
       ends, giving 1, 2, 3 and 2.5 requests per cycle instead of 4.
     - high
     - Groups run on into the next three rows, whose starts each context keeps ready.
     - ``test=workload``: ``sector_rate`` of 3.96 or more over a window that must hold requests
       from rows of every length (bench check and the sign-off goal ``bench_sector_rate``)
   * - R4
     - Every sector on channel 0 with two descriptors in flight. The oldest context, at four
       outstanding, was still chosen each cycle with nothing to send, so the channel ran at 4
       requests in 7 cycles.
     - medium
     - The arbiter passes over a context whose first sector cannot go.
     - ``test=channel_rate``: ``channel_rate`` of 0.99 or more with every sector on channel 0
       (bench check and the sign-off goal ``bench_channel_rate``)
   * - R5
     - The spare pipeline stages lengthen the outstanding loop. At 10 cycles two contexts give 0.8
       requests per cycle on one channel.
     - medium
     - The loop has a cycle-table row of at most 8, and the issue event is registered at the pick
       edge.
     - ``test=channel_rate``: ``two_descriptor_rate`` of 0.99 or more with two descriptors alone
       on channel 0, so that two contexts share it (a 10-cycle loop gives 0.80). The cycle table
       (Hoverfly-CRI specification, section Pipeline)
   * - R6
     - Core reset alone with eight requests held in the crossbar. The cleared counter let eight new
       requests go, then the eight old credits let eight more go, 16 in flight for 8 buffers. A
       credit carries no identity, so old credits cannot be told apart.
     - high
     - Credit counters and credit input registers are reset by a separate ``link_rst_n``, asserted
       with the crossbar's buffers.
     - ``test=core_reset``: eight core resets in traffic with credits outstanding.
       ``crossbar_accept`` fails when a channel has more requests in the crossbar than its limit
   * - R7
     - Back-to-back APB writes, or an APB reset, while the core captured the configuration copy. The
       source bits changed in the capture window and gave a torn value (a limit going from 8 to 4
       read as 12).
     - medium
     - The copy comes from a holding register loaded only at launch and held to the acknowledge. A
       write or reset during a copy marks a further copy pending.
     - ``test=apb_regs``: back-to-back LIMIT writes in traffic, then ``check_starved_limits`` on the
       values written, and mask commits in traffic with every request checked against the old or
       new masks (``check_request``). ``test=apb_reset``: an APB reset during a copy, then
       ``check_starved_limits``. A torn capture cannot show in RTL simulation, so the holding
       register is covered by the crossings check
   * - R8
     - A descriptor with row count 0 sent nothing, so it was never marked generated and its slot
       leaked. Thirty-two of them closed the intake for good.
     - medium
     - A context that loads an empty descriptor enters it into the retire delay at once.
     - ``test=back_to_back``: about one descriptor in eight is empty, ``check_retire`` fails a
       retire of a slot that holds no descriptor, and the run fails unless all 260 retire.
       ``test=random`` (rows or row counts of 0)
   * - R9
     - ``credit_limit`` was taken as static and excepted from timing. An APB reset taking a limit
       from 16 to 8 was caught as 24 for a cycle on a late bit, and a 17th request went to 16
       buffers.
     - medium
     - ``credit_limit`` is an ordinary one-cycle core path, registered at both ends.
     - ``test=apb_regs`` checks the change from 16 to 8 on a starved channel
       (``check_starved_limits``), which is the function only. The late bit is a timing fault, covered
       by the slack and exceptions checks with no exception on ``credit_limit``, not yet run on a
       routed design
   * - R10
     - Core reset loses credits. With the counters on ``link_rst_n`` but the output register on
       ``rst_n``, a core reset that arrived as a request was picked cleared it. The request was
       counted but never sent, so its credit never came back, and after eight such resets the
       channel stopped.
     - high
     - Pick-valid and output registers are reset by ``link_rst_n`` only, and nothing is picked while
       either reset is low, so a picked request always leaves.
     - ``test=core_reset``, eight resets or more with credits outstanding
   * - R11
     - Link reset issues uncounted requests. During a link reset alone the core kept picking while
       the counter was held at zero, and after the release the crossbar held more requests than its
       buffers.
     - high
     - The credit-available bit is held low during the link reset, the output registers are in the
       link domain, and counting restarts from zero at the release.
     - ``test=link_reset``
   * - R12
     - Half-written hash masks. A 43-bit mask takes two APB writes and each write started a copy,
       so between them sectors were hashed with half a new mask and went to channels whose L2 slice
       does not own them.
     - high
     - Masks are staged and committed through ``CFG_CTRL``. A commit's copy closes the intake, waits
       for every slot to retire and loads all masks at once, and ``CFG_STATUS`` shows when it is
       done.
     - ``test=apb_regs`` (commit during traffic, old and new masks checked), ``test=apb_reset``
   * - R13
     - One in-order group per cycle gives half the rate. Rows of 2 sectors at a stride of 17 sectors
       put two sectors of each group on one channel (b, b+1, b+1, b+2), and one group a cycle from
       one context gave 2 requests per cycle.
     - high
     - Each context shows up to four buffered sectors, and the younger contexts fill the lanes that
       the oldest leaves, each with an in-order prefix whose channels are not yet taken.
     - ``test=lane_fill``, ``test=workload``
   * - D1
     - New partition output ``credit_error`` and register ``CREDIT_ERR`` for spurious credits.
     - low
     - Checked: the spine-side zone with four more pins (368 pins, 29% of the M5 tracks), the sticky
       bits crossing to ``pclk`` through ``cri_cfg_sync``, and the outcome of a credit at zero in
       the same cycle as a pick.
     - ``test=apb_regs`` (status), ``test=link_reset`` (clearing); crossings check
   * - D2
     - Lane registers at E0 between the arbiter and the steering banks.
     - low
     - Checked: the cycle table with the lane register as E0 (5, 4, 1, 7, 5 and 3 cycles, all within
       their requirements), the retire delay, which includes the stage through ``SEND_TO_WRITE``,
       and the lane bus of about 100 um to the farthest bank in one cycle.
     - ``test=channel_rate``, ``test=starved_retire``
   * - D3
     - The spine of about 36,000 logic cells (6,708 um² with scan and repair) does not fit the first
       cut's 30 um corridor (5,700 um²): global placement stopped with GPL-0301. The partitions came
       out at 104.112 x 61.560 um, which would have left a 17.6 um east channel in a 238 um die.
     - high
     - The die follows from the partition's abstract, the channels and the spine's area: 222.480 x
       201.420 um with a 66.42 um corridor at 55%, 4.05 um north and south channels for the port
       buffers, the notch as tall as the corridor and a fifth of
       the width deep, every channel 12 um or less. The descriptor macros stay at the west end
       beside the intake.
     - floorplan check in CI (utilisation, keep-outs, pin sides, macro orientation); top placement
   * - D4
     - Release broadcast dropped. The partition's age matrix keeps one bit per slot pair, and an
       allocate rewrites every pair of its slot.
     - low
     - Checked: a free slot holds no request, so a stale order between free slots is never used,
       and a retired slot's queues are empty before its next allocate reaches the partition. Both
       model checks were rerun without the release.
     - slot life-cycle and pick pipeline models; ``test=back_to_back``, ``test=random``;
       ``test=credit_latency``, in which every ordered pair of slots leaves every starved channel
       back to back, oldest first, with each slot given again between rounds
   * - D5
     - A producer in every context made the spine 42,300 logic cells (over the top's ceiling of
       42,000) and 185 ps short at placement. One shared producer was too slow: it spends a cycle on
       each descriptor's init and wastes lanes on short last groups, and the workload fell to 3.76
       requests per cycle.
     - high
     - Two producers, each serving one context of its pair a cycle, with 12-entry buffers read one
       cycle after the write, and the lane fill from precomputed pair-wise conflicts. Production
       capacity is eight sectors a cycle. The spine is 36,983 logic cells.
     - ``test=workload`` (3.996), ``test=lane_fill`` (3.986), ``test=channel_rate`` (1.000)
