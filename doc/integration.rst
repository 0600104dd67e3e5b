==============================
Hoverfly-CRI integration notes
==============================

Every SM carries one Hoverfly-CRI between its asynchronous copy unit and the L2 crossbar. It is
delivered as a hardened top level, ``cri_top``, that contains four instances of one hardened
partition, ``cri_part``, around a flat spine. These notes cover what the chip team needs to place
and connect it. Ports, registers and port timing are specified in the Hoverfly-CRI interface
specification.


Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Contents
   * - partition GDS
     - ``cri_part``, one layout for all four instances, with the two south instances are mirrored (MX)
   * - partition abstract (LEF)
     - 112 x 66 um, with signal pins on M5 along the outer edge and in the spine-side zone, supply pins
       on M6 and obstructions on M1 to M6
   * - partition Liberty
     - one timing model per corner: slow (SS, 0.63 V, 100 C), typical (TT) and fast (FF). Each is
       written in a session with that corner alone, from constraints without the clock port's
       driving cell. The macros inside have typical-only abstract models, so the macro arcs in every
       corner are estimates.
   * - partition constraints
     - one constraint set per mode (``func``, ``shift``), the same for all four instances
   * - top GDS
     - ``cri_top`` with the partitions in place, 238 x 170 um
   * - netlists and parasitics
     - final netlist of each level and SPEF per corner, for flat timing
   * - top constraints
     - one constraint set per mode
   * - budget table
     - per partition port group: the first budget, each instance's worst slack in the flat run and
       the final budget


Clocks and resets
=================

``clk`` and ``pclk`` are asynchronous to each other and both enter on the west edge. In scan shift
both run at 10 ns with ``scan_en`` high, and ``scan_en`` must be low in functional mode.

The three resets are asynchronous, active low, and are synchronised inside by two-flop
synchronisers. Every flip-flop has a synchronous reset, so the clocks must run while a reset is
asserted, and each reset must be held for 8 or more cycles of its own clock. At power-up all three
are asserted together.

- ``rst_n`` drops every descriptor in flight without a retire pulse. The copy unit must treat its
  outstanding descriptors as lost when it asserts ``rst_n``.
- After a core reset the intake opens only when the configuration has been copied from the APB side
  again. ``pclk`` must be running and ``presetn`` released for that to happen.
- ``link_rst_n`` must be asserted together with the crossbar's request buffers for our channels, and
  released only when the crossbar is already accepting requests. A request can appear a few cycles
  after the release is sampled (Hoverfly-CRI interface specification, section Resets at the ports).
  Requests held by the crossbar at the reset are lost, and their slots still retire.
- ``presetn`` returns masks and limits to their reset values. The core then drains the slots and
  loads the reset masks, so a lone APB reset pauses the intake.


Credit protocol
===============

The crossbar must:

- return one credit for each request, on the ``chan_credit`` bit of the request's channel, as a
  pulse of one cycle per credit;
- return a credit no earlier than the cycle in which its request is presented on ``chan_valid``;
- have at least as many buffers per channel as that channel's limit (``LIMITc``), since the CRI never
  has more requests outstanding on a channel than the limit;
- keep returning credits through a core reset alone, because the credit counters are not reset by
  ``rst_n``;
- return no credit after a link reset for a request sent before it.

A channel runs at one request per cycle only when its limit covers the credit return delay plus the
four cycles from a credit to the request it allows (Hoverfly-CRI specification, section
Throughput). A credit that arrives with nothing outstanding is ignored and sets the channel's bit in
``CREDIT_ERR``, which only a link reset clears. Software can read it to find a crossbar that returns
too many credits.


Changing hash masks
===================

The masks decide which L2 slice receives each sector, so they must match the chip's address map.
They are changed as follows:

1. Write the new masks to ``MASKi_LO`` and ``MASKi_HI``. Nothing changes yet.
2. Write 1 to ``CFG_CTRL``.
3. Poll ``CFG_STATUS`` until it reads 0.

The commit closes the intake, waits until every descriptor in flight has retired, then loads all
masks at once, so no descriptor is hashed with a mix of masks. The wait is as long as the slowest
descriptor in flight. During it every channel with queued requests must keep receiving credits, and
no limit may be 0. A channel with limit 0 holds its slots for ever, and a limit write made to free
it waits behind the commit, so only a core reset clears that state. Credit limits can be changed at
any time without a drain, and a limit holds from the time ``CFG_STATUS`` reads 0 after the write.


Floorplan and pins
==================

The block is 238 x 170 um. The SM's L1 tag pipeline sits in a notch at x = 190 to 238 um,
y = 70 to 100 um, in the middle of the east edge. The notch is a placement and routing blockage on
every layer in our layout, and our power mesh stops at its edges.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - Edge
     - Ports
     - Place (um)
   * - west
     - descriptor, retire, APB, clocks, resets, scan
     - y = 70 to 100
   * - north
     - channels 0 to 7 with their credits
     - channel c = 0 to 3 at x = 2 + 28c to 30 + 28c, and c = 4 to 7 at x = 124 + 28(c - 4) to
       152 + 28(c - 4)
   * - south
     - channels 8 to 15 with their credits
     - as north, for c - 8
   * - east
     - none
     - the notch

Each channel's 66 pins (64 data, valid and credit) lie within its 28 um span. The supply is fed from
the SM's bumps on a 40 um grid for each rail, each taken as a 16 um pad on the M9 straps of its rail
(see the plan's power section).


Port budgets
============

The port budgets are listed in the Hoverfly-CRI interface specification, section Port timing. Each
is the share of the path outside the block, counted from the mean clock arrival at our port
registers. The chip team's launch and capture registers, wires and clock skew must fit in that
share. The descriptor and retire budgets assume the copy unit beside the west edge, and the channel
and credit budgets assume the crossbar across the SM.
