Top: second route, on the descriptor tables' own clock buffers
==============================================================

The top rebuilt from an empty build area on ab4fa99's clock tree stage (each descriptor table
clocked by a BUFx8 of its own, two buffer levels above its registers' leaves), through the global
route of attempt 5 in runs/clean_rebuild.rst (setup 0.0 ps, hold -33.5 ps, no congested edge), then
detailed routing, the final stage, a full sign-off and flat timing. The partition inside it is the
second ECO round's (runs/part_eco.rst, fifth run).

Detailed routing
----------------

``make cri_top-droute`` (flow/lib/droute.tcl, 12 threads, beside the partition's second ECO round at
4): violations after each pass 35,055, 10,276, 8,855, 829, 136, 56, 20, 18, 18, then 2 from the
tenth pass to the thirty-sixth and 1 or 2 to the last (64 passes); 3 h 02 min of routing, 23.8 GB
at its peak, 519,954 um of wire. The stage saved its database and stopped with FLW-0005 on the one
violation left:

::

    violation type: Short
        srcs: inst:u_part_nw net:part_wr_data\[233\]
        bbox = (105.1410, 140.6720) - (105.1920, 140.7040) on Layer M6

Final stage: setup -50.9 ps at SS (TNS -2,833 ps), hold -30.3 ps at FF in the flow's report;
50,849 cells placed, 8,031 of them SLVT (15.8%); 218 s, and 25 s for the GDS.

Setup at the routed top
-----------------------

Global routing had left setup at 0.0 ps; the routed wires take 51 ps. The worst path runs from the
sector generator's ``state_select_q[0][1]``, 555 ps into the register tree, to
``g_context[1].u_walker.g_bank[2].g_entry[3].chan_q[3]``, behind its bank's clock gate. The last
three levels of the register tree on the launch side take 54, 64 and 57 ps at SS
(``clkbuf_2_0_0_clk_regs``, ``clkbuf_4_1_0_clk_regs``, ``clkbuf_leaf_160_clk_regs``), and the
first logic stage after the register's buffer, an OR3x1, 179 ps. The repair of the routed database
(ECO stage) is the next step at this level; it has not run.

Sign-off
--------

``signoff run signoff/cri_top.toml`` on this layout (both modes, every corner), first with the
pending rows of 65e1d23 (SIGNOFF FAIL, 17 passed: the rows for gatesim, equiv, rtl and power no
longer matched a miss, and three misses had no row), then recorded with the rows of this record's
commit: SIGNOFF OPEN, 21 passed (34 minutes at 10 cores). What the layout changed against the 923bf40 layout (runs/top_first_route.rst):

- gatesim, equiv, rtl and power now pass. Every bench run passes on the final netlist (with the
  tables on the ungated register tree); the final netlist equals the synthesised one at every
  register, output and macro input; the RTL comparison proves every output, clock, reset and macro
  input and 6,659 of 6,845 registers' next states, and the other 186 (walker entries'
  ``chan_q``) rest on 20,000 random cycles; power 116.8 mW on the workload at TT, with each
  partition at the 24.4 mW of its own run.
- slack: setup -50.9 ps at SS (168 of 15,012 endpoints, TNS -2.86 ns); hold -19.9 ps at SS,
  -24.4 ps at TT, -25.1 ps at FF (238 endpoints), in both modes. The worst hold paths are scan SI
  paths from ``u_cfg_sync`` into the intake queue's clock-gated entries, whose capture clock runs
  through the gate and two more buffers.
- clocks: slew 79.5 ps at TT on 14 of 6,845 pins (at most 60; 101 ps on 37 before); latency
  499 ps, skew 112 ps, port skew 26 ps on clk (at most 62.5).
- electrical: 166 pins over the 0.32 ns slew limit at SS (worst 0.439 ns), 56 at TT, 57 at FF.
- ir: with the workload's activity (first time at the top) the static drop is 2.04% on VDD, worst
  inside ``u_part_ne`` at (168.3, 164.8) um, and 2.40% on VSS, worst inside ``u_part_nw`` at
  (54.2, 164.4) um, against 2%. Not yet analysed.
- routing: the one short of the detailed route.
- macros: the partition's final LEF differs from the early LEF that the top was built on in the
  obstructions of all twelve layers: they start at x = 0.037 um where the early ones start at
  1.08 um, the core's west edge. Read in the partition's DEF files, no net of 8_droute has a wire
  west of the core; 35 internal nets of 8_eco (the first ECO round) and 38 of 8_eco2 do: the ECO
  rounds' global routes drew some changed nets through the die margin.
- lvs: 5 shorts: VDD to VSS to ``_18765_`` to ``_18769_``; ``net4464`` to ``part_wr_data[518]``;
  ``part_wr_data[802]`` to ``part_wr_valid[12]``; ``net11779`` to ``part_wr_data[4]``; ``net4154``
  to ``part_wr_data[258]``. In each of the last four, one net of the pair has top-level wires
  inside a partition's west margin (x 2.3 to 2.9 um for the west instances, 116.3 to 117.1 um for
  the east ones, at y inside the instance), read from the top's DEF; the VDD to VSS short was not
  located.

The checks placement, grid, drc (258 rules, no marker), parasitics, corners, sdc, constrained,
exceptions and goals pass, as do lock, design, bench, coverage, mutants, size, structure and
crossings; antenna does not apply (the kit has no antenna rules).

Flat timing
-----------

``make flat-timing`` (the routed netlists and SPEF of both levels, four sessions of 4.5 to 5.5
minutes and 2.4 GB each):

=====  =====  ==========  ==========  =========  ==========
corner mode   setup WNS   setup TNS   hold WNS   hold TNS
=====  =====  ==========  ==========  =========  ==========
slow   func   -50.9 ps    -2,892 ps   -19.9 ps   -166 ps
slow   shift  +640.9 ps   0           -19.9 ps   -166 ps
fast   func   +301.9 ps   0           -25.1 ps   -1,673 ps
fast   shift  +935.8 ps   0           -25.1 ps   -1,643 ps
=====  =====  ==========  ==========  =========  ==========

Inside each instance the flat setup slack is +48.5 ps and hold +14.4 to +14.8 ps, as alone. The
port budget table (Port budgets) now holds these slacks: the credit inputs, which missed hold by 22
to 34 ps in every instance on the 923bf40 layout, miss by 6.3 ps (NE) and 0.8 ps (SE) and meet in
the other two; busy and status miss by 4.8 ps in NW; every other group meets.

What this run decided
---------------------

- Clocking the tables from their own buffers early in the register tree holds through routing:
  the tables' clocks, gate-level simulation, power and the RTL comparison pass at the top.
- The partition's ECO must keep its wires inside the core, or the top must be built on an
  abstract whose obstructions cover the die margin: the first is the smaller change, since the top's
  route then stands as it is.
- The routed top needs its own ECO (setup, hold, slew, and the one short).
