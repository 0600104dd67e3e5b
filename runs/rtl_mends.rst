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

Layout
------

The flow ran stage by stage in one build area on 2026-12-25, with make's own targets. The
partition's stages rebuilt from its unchanged sources to the same layout as d430420's: detailed
routing in 7,458 s, then SIGNOFF PASS with 29 checks passed (setup +97.5 ps at SS, hold +2.7 ps at
FF, 24.4 mW). The top was rebuilt from synthesis on the partition's early views.

.. list-table:: The top's global routing on f9ece39
   :header-rows: 1
   :widths: 34 22 22 22

   * - Settings
     - Setup at the stage's end
     - Hold (flow's terms)
     - Nets detoured by over 60 um
   * - wires held to 80 um, 12 ps more hold margin from the input ports and at the partition pins
     - -1,602.2 ps
     - not read
     - 71
   * - the 12 ps alone
     - -2,503.7 ps
     - -41.1 ps
     - 109
   * - d430420's settings
     - +41.4 ps
     - -9.3 ps
     - 0

With the wires held to 80 um, repair_design added 1,657 buffers on 1,088 nets (842 long wires) and
setup repair still reached +50.9 ps. In both trials the damage came after the hold buffers: the
incremental global route took nets around ``u_part_nw`` from the corridor's west end, where the
descriptor and APB ports and the intake lie (``part_wr_data[6]``: 23 um between its pins, 222 um of
guides, and 1,574 ps on its inverter). The endpoint round with the extra 12 ps had buffered 924
endpoints and still left -7.9 ps. Both settings were taken out again.

With d430420's settings, the bounded hold repair stopped at its 1% buffer bound with 568 buffers and
-43.3 ps, and the endpoint round buffered 675, 44 and 14 pins, leaving -7.9 ps. The worst hold path
after the stage is a scan hop from ``u_cfg_sync.u_request_sync.sync_q`` into
``u_sector_gen.g_context[1].u_walker.row3_q[4]``/SI, whose capture clock passes a split leaf buffer
of 99.5 ps.

Detailed routing did not converge in the time left. It started at 08:06 and was stopped at 10:32 in
its eighth pass::

    pass       0       1       2      3      4      5      6
    violations 40,950  14,135  11,922 2,749  1,608  1,321  1,069

The fifth pass alone took 24 min 44 s (1 h 32 min of processor time on 12 threads), where d430420's
top routed clean in nine passes in 5,676 s. Its violations were not located: the router writes its
report only at the end. The top of f9ece39 therefore has no routed layout, no sign-off and no flat
run yet.

The project's own checks that do not need the top's layout passed on f9ece39 and the partition's
final database: ``reset-x``, ``test-reset-x``, ``scan-flush-part-final``, ``check-slvt-part``,
``test-check-slvt``, ``check-floorplan-part-final``, ``test-check-floorplan``, ``sim``,
``sim-nslots16``, ``check-targets``, ``test-check-targets`` and ``test-check-flat``. The others
(``scan-flush-top``, ``test-scan-flush-top``, ``check-slvt-top``, ``cri_top-check-floorplan``,
``test-check-floorplan-top``, ``flat-timing``, ``check-flat``) were not run.
