============
Verification
============

The top-level testbench (``tb/cri_tb.sv``) drives only the ports of ``cri_top`` and runs twelve
times in Verilator, once for each test. Its runs, their checks and the figures that they print are
given in the Hoverfly-CRI specification (section Verification) and the Hoverfly-CRI interface
specification (section Bench figures). The ``channel_rate`` run also prints ``two_descriptor_rate``,
measured as ``channel_rate`` but over 400 cycles from 50 cycles after the first request of two
descriptors that are alone on channel 0. Only two contexts then have work on the channel, so the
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

Coverage
========

Line and branch coverage over all twelve runs is measured by the sign-off command's coverage check
at each level, with ``make coverage`` (about four minutes on four cores). The top counts every file
in ``rtl/`` and the partition its own six files, with each module counted once however many
instances it has. The macro models in ``rtl/macro`` are compiled with coverage switched off,
because they stand in for the hard macros and are not synthesized. The bar is 90% of lines and of
branches.

.. list-table:: Coverage, measured at commit 3cc9d73 with uncommitted changes in the working tree
   (the ``two_descriptor_rate`` phase of the bench among them)
   :header-rows: 1
   :widths: 14 22 22 42

   * - Level
     - Lines
     - Branches
     - Not reached
   * - ``cri_top``
     - 100% (726 of 726)
     - 98.3% (234 of 238)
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
     - not measured
     - 32 only

Open means that sign-off has not yet judged a routed database. The README's table gives the flow's
own figures for these targets. The sector path starts inside the spine, so a testbench that reads
only ports cannot time it, and it is held only by the cycle table (Hoverfly-CRI specification,
section Pipeline). The bench runs only at ``NSLOTS`` = 32.
