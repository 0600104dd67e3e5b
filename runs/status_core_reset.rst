Commit pending through a core reset alone
=========================================

With the RTL of 9fbd694, ``CFG_STATUS[1]`` read 1 through a core reset alone whenever the last copy
before the reset had carried masks (a commit, or an APB reset's copy). ``cri_cfg_sync`` gives
``commit_pending = mask_pending_q || (request_mask_q && (request_q || acknowledge_sync))``, and
``request_mask_q`` kept the mask flag of the last copy launched after that copy had completed. That
did no harm while the acknowledge was low at rest. Since 9fbd694 the core holds ``acknowledge_q`` at
1 in reset, so ``acknowledge_sync`` rose a few ``pclk`` edges after ``clk`` edge n + 3 with no copy
in flight, and bit 1 read 1 until the acknowledge had fallen after edge r + 4 and crossed back.

The mend
--------

The ``pclk`` side clears ``request_mask_q`` at every edge at which the request and the acknowledge
are both low and no copy launches, so the mask flag lasts one handshake. An acknowledge that a
later core reset raises then leaves bit 1 at 0. A commit, an APB reset during a drain and a core
reset during a drain behave as before: within a handshake the flag is kept, and the copy that
follows a core reset is launched with the flag of ``mask_pending_q`` as before.

The test
--------

``test=status_core_reset`` (section Resets of the verification document) commits masks or holds
``presetn`` low for eight ``pclk`` cycles, waits until ``CFG_STATUS`` reads 0, and then holds
``rst_n`` low for 8 cycles, starting at each of the 16 ``clk`` edges of a ``clk`` and ``pclk``
period in turn, reading ``CFG_STATUS`` in every transfer until after the intake has reopened.

On a copy of the RTL with the ``cri_cfg_sync`` of 9fbd694 (Verilator, ``+period_ns=1.25``, seed 1)
it failed in its first round, and in each of the next four, before the bench stopped at five
errors::

  ERROR cycle 213: status round 0: CFG_STATUS read 00000003 in read 2, cycle 19 after the rst_n assertion, with no commit outstanding
  ERROR cycle 491: status round 1: CFG_STATUS read 00000003 in read 2, cycle 20 after the rst_n assertion, with no commit outstanding
  ERROR cycle 766: status round 2: CFG_STATUS read 00000003 in read 2, cycle 18 after the rst_n assertion, with no commit outstanding
  BENCH FAIL: 5 errors in test status_core_reset

With the mend it passes at 32 and at 16 slots: 32 core resets, bit 1 read 0 in every transfer,
bit 0 read 1 in 7 to 8 transfers per reset. The other sixteen runs of ``make sim`` and
``make sim-nslots16`` pass, and ``make reset-x`` passes in both release orders.

Not checked: bit 1 when a core reset begins while a commit is still outstanding (bit 1 then
already reads 1, and the interface specification, section Resets at the ports, states when it
falls). The bench cannot see from the ports when a copy launches, so it cannot place the reset
inside a handshake.
