R18: power recovery for release 1.1
===================================

Release 1.0 (R16, fec9045) drew 38.75 mW at the workload, 24.08 mW of it in the eight SRAMs and 14.67 mW in standard cells. The goal for release 1.1 is a ``power_mw`` of at most 37.0, which is 12.9 mW of standard cells, with every target of release 1.0 kept.

Where the power was
-------------------

We walked R16's routed tree from ``clk`` (``flow/clock_tree_report.tcl`` on ``9_final.odb``) and joined it with sign-off's power by instance (``power/instances.tsv``, workload window, TT). ``flow/clock_power_report.py`` gives the table below. Every tree buffer was a ``BUFx12``.

.. list-table:: R16 clock tree by kind
   :header-rows: 1

   * - Kind
     - Cells
     - Loads
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - Upper buffers (drive buffers and gates)
     - 1,252
     - 3,438
     - 1.381
     - 1.345
     - 2.733
   * - Leaf buffers (drive registers)
     - 2,214
     - 14,549
     - 1.221
     - 1.444
     - 2.680
   * - Delay buffers of the tree builder
     - 129
     - 194
     - 0.486
     - 0.144
     - 0.631
   * - Clock gates
     - 889
     - 898
     - 0.236
     - 0.015
     - 0.254
   * - Balance, SRAM and slew buffers
     - 155
     - 171
     - 0.218
     - 0.187
     - 0.405
   * - Total
     - 4,639
     -
     - 3.542
     - 3.136
     - 6.702

Grouped by the first gate above each buffer, one unit stood out::

    u_free_blocks_gate.u_cell    365 bufs span 6020 um  int 1.596 sw 1.638 mW
    u_tracker_gate.u_cell         63 bufs span 1359 um  int 0.299 sw 0.384 mW
    u_aclk_gate.u_cell           131 bufs span 1810 um  int 0.288 sw 0.248 mW

The flops told the same story (5.05 mW in all)::

    u_free_blocks.tail_count    2048 flops  2.090 mW
    g_lane                      2194 flops  0.844 mW
    u_tracker.customer           512 flops  0.515 mW
    u_tracker.professional       512 flops  0.515 mW
    u_free_blocks.free_map       256 flops  0.245 mW

Synthesis gates an enable only when at least four flops share it. The tail counts are written two bits at a time by type, and the occupancy one bit at a time, so 3,072 flops took every edge of their unit clocks although a row changes only on an insert or a teardown. Those flops took 3.1 mW, and the free-block manager's tree, which is mostly their leaves, another 3.2 mW.

What changed (f5c0c99)
----------------------

- Each row of eight tail counts and each auction's occupancy row has a clock gate of its own in the RTL, opened only by a write to the row (or a clear or reset of it). Every register keeps its function. The locked bench passes, and the unit benches now build the kit's gate model.
- The tree stage resizes each leaf buffer to the smallest size that keeps 50 ps at SS without moving its latest register past the balancing target of the unsized tree.
- Both electrical repairs split nets of more than 32 loads, which the specification stated and the scripts did not set. This is the fix for R16's worst slew (292.7 ps at FF on a repair buffer with 83 loads).

Trials at the tree stage
------------------------

We judged the tree changes on R16's tree stage database with the placement estimate and the workload's activity (clock cells take theirs from the clock and the gates). On that database the estimate gave 14.73 mW of standard cells, against sign-off's 14.67 mW on the routed layout, and the same 6.70 mW of tree.

.. list-table:: Tree sizing on R16's tree (no new balancing)
   :header-rows: 1

   * - Buffers resized
     - Slew at SS (leaf / upper, ps)
     - Registers at SS (ps)
     - Standard cells (mW)
   * - none (R16)
     -
     - 494.4 to 549.3
     - 14.73
   * - all
     - 50 / 25
     - 511.4 to 684.4
     - 12.78
   * - all
     - 50 / 20
     - 511.4 to 659.6
     - 13.07
   * - all
     - 40 / 25
     - 511.4 to 682.5
     - 12.91
   * - all
     - 50 / 30
     - 511.4 to 701.8
     - 12.66
   * - leaves only
     - 40
     - 494.4 to 549.3
     - 14.08
   * - leaves only
     - 50
     - 493.5 to 550.0
     - 13.95
   * - leaves only
     - 60
     - 494.3 to 550.5
     - 13.90

A full tree stage with every buffer sized to 40 ps (from R16's placement, four threads) came to 13.0 mW, but its registers were clocked from 644 to 701 ps after balancing, and setup repair stopped at -21.2 ps on ``u_ingress_gate.u_cell/ENA``. A unit gate sits near the root, so every picosecond added below it comes off its enable path, which had 77 ps on R16. Sizing above the leaves was therefore dropped, although each buffer's own check held its subtree to the bound: the timer does not move clock arrivals after ``replace_cell``, so the check adds up arc delays, and a smaller parent then slows the edge into every cell that was sized before it. The first three trials with all buffers also stopped in the balancer on a pad location outside the core (RSZ-0086), which ``clock_balance.tcl`` now keeps inside.

Attempts before R18
-------------------

- f5c0c99, clean checkout: synthesis stopped at ``check -assert`` with the tracker's occupancy arrays left as ``$mem_v2`` cells. Written one bit at a time on 16 row clocks, they were taken for a memory that nothing maps. Each auction row became a vector of its own in 5df32a8.
- f5c0c99, ``signoff run --only lock,design,bench,coverage,mutants``: bench and coverage passed, but the mutant check's run of the RTL as Yosys reads it failed the workload bench with no mutant on (``read of 008: 00fe01ff resp 0, expected 000001ff resp 0`` at 1,299 ns, the free-block count 127 high). The same RTL as written passed under Verilator with sign-off's gate model. Two trials of ``--only mutants`` split the cause. With each tail count written at a constant index below the row gate, the check passed (26 of 30 and 20 of 20 as before, two survivors outside the change). With the variable part-select of the first version it failed. 5df32a8 keeps the constant index.
- 5df32a8, clean checkout: stopped by hand in global placement after a review of the row gates (DR-19 in the design review) found their enables on the accept decision, R16's longest path. 961b814 opens each gate on a response at I1 for its row or auction instead.
- 961b814, ``signoff run --only lock,design,bench,coverage,mutants``: all pass (bench 15 of 15, coverage 99.7% lines and 98.6% branches, mutants 93.3% and 100%).
