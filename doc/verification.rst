============
Verification
============

The top-level testbench (``tb/cri_tb.sv``) drives only the ports of ``cri_top``. ``make sim``
runs it seventeen times in Verilator, once for each test, and ``make sim-nslots16`` runs the same
seventeen tests on a build with 16 slots (section Slot count). The sign-off command takes at most
twelve runs, so its bench at the top level runs two groups of tests in one run each,
``+test=back_to_back,retire_rotation`` and
``+test=apb_reset,apb_reset_drain,apb_reset_limit0,status_core_reset``.
``+test`` takes a list separated by commas, and the bench asserts all three resets together before
each test after the first, with every count and check started afresh.

The runs, their checks and the figures that they print are given in the Hoverfly-CRI specification
(section Verification) and the Hoverfly-CRI interface specification (section Bench figures), and
``test=apb_reset_limit0`` and ``test=retire_rotation`` in sections Resets and Retire bound below. The
``channel_rate`` run also prints ``two_descriptor_rate``, measured as ``channel_rate`` but over 400
cycles from 50 cycles after the first request of two descriptors that are alone on channel 0. Only two contexts then have work on the channel, so the
figure falls to 0.80 when the outstanding loop grows to 10 cycles, while ``channel_rate`` with four
busy contexts stays at 1.000.

The ``credit_latency`` run also checks the age order of every pair of slots on every channel. A
wrong age relation between two slots shows only when both have a request waiting and no slot between
them in age does, which is when the channel sends the two back to back. The run has 32 rounds. In
each, all 32 slots hold a descriptor with one sector on every channel, every channel is held at its
credit limit until all requests wait, and then each channel gets one credit per request. The
requests must leave in the order of the handshakes. The rounds follow the 32 zigzag paths over the
slots (k, k+1, k-1, k+2, k-2 and so on, modulo 32), which between them put every ordered pair back
to back exactly once. Every pair is therefore seen both ways round on all 16 channels.

Between rounds every slot is given again in the next path's order, and each slot becomes the
youngest in turn. As the slots of a round retire, each takes a one-sector descriptor on a key
channel. The bench then releases the key requests one at a time in the next order and offers a new
descriptor after each retire, when exactly one slot is free. Key requests leave a channel in
allocation order, so slots that share a key channel must already be in the next order. The bench
picks each key channel from ``desc_slot`` in the handshake cycle to meet that. The run fails if a
channel sends another slot first, or if any ordered pair on any channel was not sent back to back.
The check takes about 13,000 cycles.

Checks at the ports
===================

Every rule that the bench checks is stated in the Hoverfly-CRI interface specification, except the
retire bound, which follows from the retire pick of the Hoverfly-CRI specification (section Retire
bound). The checks run in every test, after ``power_up``, which asserts all three resets together
and releases them.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Port or register
     - Checks
     - Where
   * - ``desc_*``
     - the slot given is in range, holds no descriptor and did not retire in the handshake cycle.
       ``desc_ready`` is low with every slot held, low with ``desc_slot`` at 0 while the core is
       in reset, and low while a mask copy drains the slots in ``test=apb_reset_drain`` and
       ``test=apb_reset_limit0``
     - ``accept_descriptor``, ``step``
   * - ``retire_*``
     - the slot holds a descriptor, every request of it has been presented, and the pulse comes two
       or more cycles after its last ``chan_valid`` and at most ``NSLOTS`` + 1 cycles after it
       (section Retire bound), unless a link reset lost one of its requests. No pulse while the
       core is in reset
     - ``check_retire``, ``check_retire_wait``, ``step``
   * - ``chan_valid``, ``chan_data``
     - the slot holds a descriptor, bits 63:56 are 0, the attributes match, the sector is the next on
       that channel in walk order under a mask set that the descriptor may use, and it comes in cycle
       h + 9 or later. None for a slot dropped by a core reset after cycle n + 4, none while the link
       is in reset. Slot order where every request waits (``test=credit_latency``)
     - ``check_request``, ``check_order``
   * - ``chan_credit``
     - the crossbar model counts requests and credits per channel and fails when the count of
       requests less the credits up to four cycles earlier exceeds the limit. A starved channel with
       requests waiting must stop at exactly its limit
     - ``crossbar_accept``, ``check_starved_limits``
   * - APB transfers
     - one wait state, ``pready`` low again after it, and low while the APB logic is in reset
     - ``apb_finish``, APB monitor
   * - registers
     - reset values, read-back, unimplemented bits, ``paddr[1:0]``, error responses, ``CFG_STATUS``
       after a commit, limits and commits in traffic, a limit of 0, ``CREDIT_ERR`` for a credit on
       an idle channel, ``CFG_STATUS[1]`` at 0 in every read through a core reset alone
     - ``test=apb_regs``, the reset tests

Not checked at the ports: that ``desc_ready`` is high in every cycle that the rules leave open (the
bench fails only on a hang or on short handshake runs in ``test=back_to_back``), the latency bound of
``CREDIT_ERR`` and of ``CFG_STATUS`` after a core reset (the bench reads ``CREDIT_ERR`` 20 cycles
after the credit and polls ``CFG_STATUS``), a core reset during a mask commit's drain,
``CFG_STATUS[1]`` when a core reset begins while a commit is still outstanding, and a credit and a
new limit in one cycle.


Resets
======

Each reset alone is applied in mid-traffic, and each is followed by an access in the first cycle
after it ends. In the bench a reset pin changes just after an edge, so a pin that rises in cycle
r - 1 is first sampled high at edge r (Hoverfly-CRI interface specification, section Resets at the
ports).

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Alone, in mid-traffic
     - First cycle after it ends
   * - ``rst_n``
     - ``test=core_reset``: eight resets of 8 to 30 cycles in random traffic, with credits returning
       20 to 40 cycles after their requests, so that old credits arrive during and after each reset.
       Dropped slots must not retire or send after cycle n + 4, the credit limits must hold as the
       old credits return, ``CREDIT_ERR`` must keep its bit, and ``desc_ready`` must rise at most
       41 cycles after edge r + 4
     - a descriptor on ``desc_valid`` in the cycle in which ``rst_n`` rises, which is taken once the
       configuration copy has loaded and is hashed with the committed masks. Then, with every
       channel held at its limit through a reset, one credit on every channel in the cycle in which
       ``rst_n`` rises: each channel must then send exactly one more request and stop at its limit
   * - ``link_rst_n``
     - ``test=link_reset``: four resets of 10 to 30 cycles in traffic. ``chan_valid`` must be low
       from cycle n + 4 to r + 5, at most the request in each output register may be lost, every
       slot still retires, and ``CREDIT_ERR`` must read 0 after the resets
     - a credit in the cycle in which the pin rises, which must leave ``CREDIT_ERR`` at 0. Then
       credits in cycles r + 1 (dropped without a trace) and r + 2 (spurious, flagged) on two
       channels, which must leave exactly the second bit in ``CREDIT_ERR``, and every later credit
       in the cycle of its request, after which every channel must stop at exactly its limit
   * - ``presetn``
     - ``test=apb_reset``: an APB reset in traffic with a write on the bus that must not be
       performed, and one during a limit's copy. The limits must then fill exactly
     - a read of ``MASK0_LO`` (its reset value), a write of ``LIMIT2`` that must hold, and a read of
       ``CFG_STATUS`` that must return 3, each started in the cycle in which ``presetn`` rises.
       ``CREDIT_ERR`` must keep its bit through the reset
   * - ``presetn`` during a mask commit's drain
     - ``test=apb_reset_drain``: masks are committed while 31 slots hold long descriptors, and an
       APB reset of six ``pclk`` cycles follows once the commit has closed the intake.
       ``desc_ready`` must stay low in every cycle until all 31 slots have retired, and every
       descriptor taken after that must be hashed with the committed masks or the reset ones,
       never with the masks in force before the commit
     - a read of ``CFG_STATUS`` that must return 3
   * - ``presetn`` with a credit limit of 0
     - ``test=apb_reset_limit0``, in two rounds: ``LIMIT8`` is written to 0, six descriptors with
       every sector on channel 8 and six others wait 400 cycles, and an APB reset of eight ``pclk``
       cycles follows with ``rst_n`` and ``link_rst_n`` high. The reset's copy must close the intake
       within 40 cycles of the release, every slot must retire within 150 with ``desc_ready`` low
       until then, and ``CFG_STATUS`` must read 0 within 200. Then ``LIMIT8`` and ``MASK1_LO`` must
       read their reset values, every starved channel must stop at exactly 8, and new descriptors
       must be hashed with the reset masks. The second round hashes on address bits 7:4 before the
       reset, so that a wrong mask set would be seen
     - a read of ``CFG_STATUS`` that must return 3
   * - all three at power-up, ``rst_n`` at its minimum
     - ``test=power_up``: 64 rounds. Each commits random masks and writes limits of 0, 15 and
       others, then writes one more limit and asserts all three resets 1 to 4 cycles after the
       write returns, stepped over the 16 ``clk`` edges of a ``clk`` and ``pclk`` period, so that the
       copy launches from 1.29 ns before to 3.46 ns after the assertion with the core loaded and the
       holding register full. ``rst_n`` is low for 8 cycles, ``link_rst_n`` for 8 to 12 and
       ``presetn`` for 12 to 20 ``pclk`` cycles, with descriptors offered throughout. ``desc_ready``
       must stay low until 8 cycles after the ``presetn`` release, every request must be hashed with
       the reset masks, and every channel must then stop at exactly 8 with its credits withheld
     - the descriptors offered from the assertion, taken once the intake opens
   * - ``rst_n`` alone after a copy with masks
     - ``test=status_core_reset``: 32 rounds. Even rounds commit random masks, odd rounds hold
       ``presetn`` low for eight ``pclk`` cycles, and each waits until ``CFG_STATUS`` reads 0. Half
       the rounds then offer four descriptors. ``rst_n`` is then low for 8 cycles, starting at each
       of the 16 ``clk`` edges of a ``clk`` and ``pclk`` period in turn, and ``CFG_STATUS`` is read
       in every transfer from just before the assertion until 12 reads after ``desc_ready`` has
       risen and one has returned 0. Every read must return 0 in bit 1 and in the unimplemented
       bits, and bit 0 must read 1 at least once
     - the reads, which span the release

The partition's own ``rst_n`` and ``link_rst_n`` come from the spine's bank registers, and the top's
reset tests drive them. The partition has no bench of its own.

.. list-table:: Reset runs (Verilator, ``+period_ns=1.25``, seed 1)
   :header-rows: 1
   :widths: 22 14 64

   * - Run
     - Result
     - Figures
   * - ``test=core_reset``
     - pass
     - 342 descriptors accepted, 82 retired, 260 dropped, 4,686 requests. ``desc_ready`` high at
       most 28 cycles after edge r + 4 over 9 releases
   * - ``test=link_reset``
     - pass
     - 136 accepted and retired, 8,772 requests, 18 lost to link resets
   * - ``test=apb_reset``
     - pass
     - 120 accepted and retired, 17,507 requests
   * - ``test=apb_reset_drain``
     - pass
     - 52 accepted and retired, 5,632 requests
   * - ``test=apb_reset_limit0``
     - pass
     - 56 accepted and retired, 8,340 requests. ``desc_ready`` low 25 cycles after the release,
       slots drained at 48 and 47, ``desc_ready`` high at 50 and 49, ``CFG_STATUS`` 0 at 70 in
       both rounds
   * - ``test=power_up``
     - pass
     - 384 accepted, 192 retired, 192 dropped in the resets, 34,540 requests. ``desc_ready`` high 25
       to 26 cycles after the ``presetn`` release
   * - ``test=status_core_reset``
     - pass
     - 64 accepted, 14 retired, 50 dropped, 664 requests. ``CFG_STATUS[0]`` read 1 in 7 to 8
       transfers per core reset

The bench is built unoptimised (section Runs), so the longest run, ``test=power_up``, takes about
7.5 s. It runs in ``make sim`` and ``make sim-nslots16`` but not in the sign-off command's list,
whose twelve runs must stay under 40 s together. ``test=status_core_reset`` takes about 2 s and
runs in all three.

The run records give, for each reset test, the RTL on which it was seen to fail (runs/rtl_mends.rst,
runs/power_up_copy.rst, runs/status_core_reset.rst). The bound on ``desc_ready`` after a core reset
was seen to fail on a copy of the bench with the bound lowered to 20 (28 cycles measured).

The six checks added to the reset runs (both credit checks around the core
reset, the credits around the link release, ``CREDIT_ERR`` before and after the APB reset and
``CFG_STATUS`` in the first cycle after it) were each seen to fail once on a copy of the bench with
a wrong expectation: the starved channel's count off by one before and after the core reset,
``CREDIT_ERR`` at 0x0040 after the link release, ``CREDIT_ERR`` at 0 before and after the APB reset,
and ``CFG_STATUS`` at 0. The same drain check
as ``test=apb_reset_drain``, run without the APB reset, passes, so the drain check itself holds on
a commit alone. The other nine runs of ``make sim`` gave their earlier figures with the changed
bench (``sector_rate`` 3.996, ``channel_rate`` 1.000, ``two_descriptor_rate`` 1.000,
``credit_latency`` 4, ``lane_fill_rate`` 3.986).


Retire bound
============

A slot that has sent its last request retires within ``NSLOTS`` + 1 cycles of that request's
``chan_valid``, 33 cycles at 32 slots. We derive the bound from the retire path of the Hoverfly-CRI
specification (section Pipeline). The last request is picked at edge L - 1 and shown in cycle L.
The slot was marked generated ``RETIRE_DELAY`` edges after its last send, which is no later than
edge L, and its busy bits pass the partition's busy register and the spine's bank register, so
they read clear in the spine from edge L + 1. The slot is then a retire candidate in cycle L + 1,
and ``retire_valid`` for it is loaded at edge L + 2 at the earliest, which is the two cycles of the
interface specification. The pick starts from the slot after the last one retired and wraps
around, so each other slot is picked at most once before it, and a pick is made in every cycle
with a candidate. At most ``NSLOTS`` - 1 retires therefore come first, and the pulse comes in
cycle L + ``NSLOTS`` + 1 at the latest.

An empty descriptor taken at edge A0 is written to the table at A1, read into a free context at A3
and marked generated five edges later, so it is a candidate from cycle A8 and retires within
A0 + ``NSLOTS`` + 8 (40 cycles at 32 slots). This holds only while a context is free and the walk
queue is empty, so the bench checks it in ``test=retire_rotation`` alone. Every test checks the
first bound for every slot whose requests were all seen. A request lost to a link reset was
picked after the last one seen, so such a slot is not checked.

``test=retire_rotation`` sets every channel's limit to 1 and holds each at that limit with a
request whose credit is withheld. It then fills every slot with a one-sector descriptor, two on
each channel at 32 slots, and returns all 16 credits in one cycle, so that the 32 requests leave
within eight cycles of each other. From that cycle ``desc_valid`` stays high with 3,000 empty
descriptors (row length 0). The intake gives the lowest free slot, so the empty descriptors keep
recycling the low slots while the high ones wait at the retire pick.

.. list-table:: Longest wait from a slot's last request to its retire pulse, and from an empty
   descriptor's handshake to its retire pulse (``make sim`` and ``make sim-nslots16``)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - 32 slots, after the last request (bound 33)
     - 32 slots, empty descriptor
     - 16 slots, after the last request (bound 17)
     - 16 slots, empty descriptor
   * - ``test=retire_rotation``
     - 28
     - 30 (bound 40)
     - 17
     - 14 (bound 24)
   * - ``test=back_to_back``
     - 4
     - 70
     - 4
     - 30
   * - ``test=starved_retire``
     - 4
     - 338
     - 4
     - 297
   * - ``test=random``, seeds 1 and 2
     - 3 and 3
     - 1,520 and 1,482
     - 3 and 3
     - 2,613 and 588
   * - ``test=link_reset``
     - 4
     - 302
     - 3
     - 249
   * - every other run
     - 3 or less
     - 202 or less
     - 3 or less
     - 539 or less

At 16 slots ``test=retire_rotation`` reaches the bound exactly, with every slot ready in the same
cycle. Empty descriptors in the other runs wait in the walk queue behind long walks, which the bound
does not cover.


Slot count
==========

The specification accepts 16 to 32 descriptor slots at the same rate. ``make sim-nslots16`` copies
the package into ``build/sim16`` with ``NSLOTS`` = 16, builds the bench against that copy and runs
all seventeen tests, and it fails on any failure. The copy is generated and never committed. The bench
takes its slot count from the package, and the tests that fill every slot size their batches from
it. CI and ``make signoff`` run it after ``make sim``.

.. list-table:: Bench figures at 32 and 16 slots (``make sim`` and ``make sim-nslots16``)
   :header-rows: 1
   :widths: 30 20 20 30

   * - Figure
     - 32 slots
     - 16 slots
     - Goal
   * - ``sector_rate``
     - 3.996
     - 3.998
     - 3.96 or more
   * - ``lane_fill_rate``
     - 3.986
     - 3.966
     - 3.96 or more
   * - ``channel_rate``
     - 1.000
     - 1.000
     - 0.99 or more
   * - ``two_descriptor_rate``
     - 1.000
     - 1.000
     - 0.99 or more
   * - ``credit_latency``
     - 4
     - 4
     - 6 or less



Runs
====

Verilator inlines the bench's tasks into one long process, and the C++ compiler took most of an
hour to optimise it. ``make sim`` therefore builds the bench unoptimised, in about a minute, and
the seventeen runs then take about 45 s in all. The sign-off command builds its own copy.

With the RTL of af9a171 and this bench, the top's sign-off (``signoff run signoff/cri_top.toml``,
run record Top of af9a171: the layout of the configuration mends) gave these results.

.. list-table:: Sign-off bench and mutants at the top level
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - bench
     - pass, all twelve runs, each ending with ``BENCH PASS``, at the periods that the sign-off
       applies (1.25 ns and 4.0 ns)
   * - mutants
     - pass, 29 of 30 caught with 3 proved equivalent, and 20 of 20 in control logic with 2 proved
       equivalent. The survivor inverts ``free[0]`` in the sector generator's choice of an idle
       context pair (``free[c] && free[c ^ 1]``)

The survivor is open: no run of the bench fails when it is applied, and no test yet tells the two
choices of context pair apart at the ports.


Coverage
========

Line and branch coverage over the sign-off bench's twelve runs is measured by the sign-off command's coverage check
at each level, with ``make coverage`` (about four minutes on four cores). The top counts every file
in ``rtl/`` and the partition its own six files, with each module counted once however many
instances it has. The macro models in ``rtl/macro`` are compiled with coverage switched off,
because they stand in for the hard macros and are not synthesized. The bar is 90% of lines and of
branches.

.. list-table:: Coverage with the RTL of af9a171 (the top's sign-off, run record Top of af9a171: the
   layout of the configuration mends; the partition's sign-off on the same RTL)
   :header-rows: 1
   :widths: 14 22 22 42

   * - Level
     - Lines
     - Branches
     - Not reached
   * - ``cri_top``
     - 100% (732 of 732)
     - 98.4% (240 of 244)
     - the then arms at ``cri_producer.sv`` lines 183, 187, 245 and 306
   * - ``cri_part``
     - 100% (55 of 55)
     - 100% (8 of 8)
     - none

The arm at line 183 needs a 1-sector row with two sectors left in it, and the other three a
2-sector row entered at its second column. As we read the walk, neither can happen, because a walk of
2-sector rows advances four sectors a group from column 0. The arms have no exclusion.

Targets
=======

The sign-off command judges the timing, layout, power and size targets and three bench figures
through the goals in its limits. The other measurable targets are held by the project's own
checks. ``make check-targets`` reads the logs of ``make sim`` and fails on a missed or missing figure,
or on a log that does not end with ``BENCH PASS``. ``make test-check-targets`` shows that it fails on
the bad logs in ``tests/cases/target_logs``.

.. list-table:: Targets of the requirements and what holds each one (bench figures from ``make sim``
   at commit 3cc9d73 with the same changes)
   :header-rows: 1
   :widths: 30 17 31 22

   * - Target
     - Specification
     - Held by
     - Measured
   * - core clock at SS with OCV, hold at SS and FF, uncertainty
     - 1.25 ns, 35 ps setup, 8 ps hold
     - sign-off (sdc, corners, slack)
     - open
   * - APB clock and scan shift
     - 4.0 ns and 10 ns
     - sign-off (sdc, slack)
     - open
   * - boundary delays
     - 500, 650, 625 and 1,600 ps
     - sign-off (sdc)
     - open
   * - routing layers
     - M6 in a partition, M7 at the top, M8 and M9 for power
     - sign-off (routing)
     - open
   * - static IR drop per rail
     - 1.0% in a partition, 2.0% at the top
     - sign-off (ir)
     - open
   * - cells
     - about 20,000 a partition and 14,000 in the spine
     - sign-off (size), as a ceiling
     - open
   * - sector rate, even hashing
     - 3.96 or more a cycle
     - sign-off goal ``bench_sector_rate``
     - 3.996
   * - one channel with credit
     - 0.99 or more a cycle
     - sign-off goal ``bench_channel_rate``
     - 1.000
   * - credit pulse to request
     - 6 cycles or less
     - sign-off goal ``bench_credit_latency``
     - 4
   * - bandwidth
     - about 100 GB/s
     - follows from the sector rate (3.96 sectors of 32 bytes at 800 MHz is 101 GB/s)
     - 102 GB/s
   * - lane fill, 2- and 3-sector rows at a stride of 17 sectors
     - 3.96 or more a cycle
     - ``make check-targets`` (``lane_fill_rate``)
     - 3.986
   * - one channel shared by two descriptors
     - 0.99 or more a cycle
     - ``make check-targets`` (``two_descriptor_rate``)
     - 1.000
   * - descriptors in flight
     - 32
     - ``make check-targets`` (most slots held in ``test=random``, both seeds)
     - 32 and 32
   * - partition utilisation with macros, top channels
     - 52%, at most 12 um
     - floorplan check (``scripts/check_floorplan.py``)
     - open at the top
   * - SLVT share of cells
     - at most 32%
     - own check of the placed levels
     - open
   * - sector leaving the generator to an idle channel with credit
     - 8 cycles or less
     - not measured
     - 5 by the cycle table
   * - descriptor slots from 16 to 32 at the same rate
     - same rate at 16 and 32
     - ``make sim-nslots16`` (every test at ``NSLOTS`` = 16, section Slot count)
     - at 16 slots, ``sector_rate`` 3.998, ``lane_fill_rate`` 3.966, ``channel_rate`` 1.000,
       ``two_descriptor_rate`` 1.000, ``credit_latency`` 4

Open means that sign-off has not yet judged a routed database. The README's table gives the flow's
own figures for these targets. The sector path starts inside the spine, so a testbench that reads
only ports cannot time it, and it is held only by the cycle table (Hoverfly-CRI specification,
section Pipeline).
