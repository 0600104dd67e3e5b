Four RTL mends and their layout (f9ece39)
=========================================

The RTL frozen at d3a516c had four defects. We mended them together in f9ece39 and laid the
design out again with a new run of the flow. The partition's RTL did not change, so its stages
rebuilt to the same layout from the same inputs; the top was rebuilt from synthesis.

The defects
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Defect
     - Cause
     - Mend
   * - An APB reset while a channel's limit is 0 with requests queued deadlocks the block
     - The reset's copy is a mask commit, and ``cri_cfg_sync`` held its limits behind the drain as
       well as its masks, while only the new limit could let the drain finish
     - The core loads a copy's limits as soon as it sees the request. Masks still wait for the drain
   * - A stream of empty descriptors starves the retire of finished slots
     - ``cri_retire`` picked the lowest generated slot and the intake gives the lowest free slot, so
       recycled low slots always came first
     - The pick starts from the slot after the last one retired (register ``after_q``)
   * - An APB reset during a mask commit's drain drops the commit
     - ``cri_cfg_sync`` cleared the copy's request on ``prst_n``, so the core dropped the waiting
       commit and reopened the intake with the old masks
     - The request is kept through an APB reset. It is dropped only while the core is unloaded
       (``loaded_sync`` low: a power-up or a core reset), so a power-up still starts from a clean
       handshake
   * - With ``NSLOTS`` below 32, ``cri_top`` miswires ``slot_busy``
     - Each partition's ``slot_busy`` took a fixed 32-bit slice of a net ``NPART*NSLOTS`` bits wide
     - Every partition slice in ``cri_top`` is derived from the package, and an elaboration check
       holds ``SLOT_W`` at 5 and ``NSLOTS`` to 16 to 32

Tests, failing before and passing after
---------------------------------------

Each test was run with the same bench on the ``rtl/`` of dc3263c and of f9ece39. On dc3263c:

``test=apb_reset_limit0``::

    APB reset 0 from cycle 491 with 11 slots held, 17 requests waiting on channel 8
    ERROR cycle 668: 11 slots still held 150 cycles after the APB reset at limit 0
    ERROR cycle 668: desc_ready still low 150 cycles after the APB reset at limit 0
    ERROR cycle 718: CFG_STATUS still reads 00000003 201 cycles after the APB reset at limit 0

``test=retire_rotation``::

    ERROR cycle 3382: slot 11 (descriptor #27) retired 3013 cycles after its last request in cycle 369, over the bound of 33
    ERROR cycle 3383: slot 12 (descriptor #28) retired 3014 cycles after its last request in cycle 369, over the bound of 33

``test=apb_reset_drain`` (run until then as an expected failure)::

    mask commit drains 31 slots from cycle 360, APB reset follows
    ERROR cycle 372: desc_ready is high while a mask copy drains 31 slots
    ERROR cycle 1606: 1 descriptors accepted from #33 while slots allocated before the mask commit still drained

``make sim-nslots16``, every run, for example::

    ERROR cycle 72: slot 0 (descriptor #0) retired in cycle 72, less than 2 cycles after its last request in cycle 71

On f9ece39 all fifteen runs pass at 32 and at 16 slots. Because the limits now load before the
drain, ``test=apb_reset`` presents 17,507 requests where it presented 18,339 on dc3263c.
