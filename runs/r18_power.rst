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
- f5c0c99, ``signoff run --only lock,design,bench,coverage,mutants``: bench and coverage passed, but the mutant check's run of the RTL as Yosys reads it failed the workload bench with no mutant on (``read of 008: 00fe01ff resp 0, expected 000001ff resp 0`` at 1,299 ns, the free-block count 127 high). The same RTL as written passed under Verilator with sign-off's gate model. Two trials of ``--only mutants`` split the cause. With each tail count written at a constant index below the row gate, the check passed (28 of 30 and 20 of 20, as on R16, with the same two survivors outside the change). With the variable part-select of the first version it failed. 5df32a8 keeps the constant index.
- 5df32a8, clean checkout: stopped by hand in global placement after a review of the row gates (DR-19 in the design review) found their enables on the accept decision, R16's longest path. 961b814 opens each gate on a response at I1 for its row or auction instead.
- 961b814, ``signoff run --only lock,design,bench,coverage,mutants``: all pass (bench 15 of 15, coverage 99.7% of lines and 98.8% of branches, mutants 28 of 30 and 19 of 20 control). The new control survivor is ``tail_write`` stuck at 1 in the write condition of one count, which the locked testbench never meets with a rejected response, and the unit bench of the free-block manager was written to catch it.

R18
---

R18 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of 961b814, moved to 31a6088 at the tree stage after the first try there stopped at the balancer: the sizing step's ``clock_children`` dict took the name of the balancer's global array. Synthesis gave 82,569 cells with 969 clock gates and 14,427 flops. The place stage ended at +14.1 ps (ideal clocks) with 82,893 cells, against +10.3 ps and 80,383 on R16, the fanout bound adding 462 repair buffers.

The tree stage resized 2,439 of the 3,933 clock buffers (1,885 ``BUFx2``, 216 ``BUFx3``, 167 ``BUFx4``, 113 ``BUFx5``, 39 ``BUFx6f``, 13 ``BUFx8``, 6 ``BUFx10``), and the registers stayed at 429.7 to 640.2 ps, against 430.7 to 640.8 ps before sizing. Its other figures moved the wrong way::

    cts: unsized tree, registers 430.7 to 640.8 ps, latency bound 552.9 ps
    clock_balance: 133 buffers removed, 221 added, sinks 538.1 to 592.2 ps, 1% to 99% 542.1 to 588.0 ps
    cts: 12923 of 14427 chain links between flops below one clock gate
    cts: 2096 delay cells on chain links

.. list-table:: After the tree stage (placement estimate, SS setup, FF hold)
   :header-rows: 1

   * - Figure
     - R16
     - R18
   * - Setup ``clk`` / ``aclk`` (ps)
     - +1.7 / +41.3
     - -9.1 / -31.5
   * - Hold (ps)
     - +8.6
     - +8.2
   * - Balancing target (ps)
     - 517.1
     - 553.4
   * - Register clock arrivals (ps)
     - 494.4 to 549.3
     - 521.4 to 593.3
   * - Worst register clock-pin slew (ps)
     - 61.1
     - 80.2
   * - Delay cells on chain links (fewer than 2,000)
     - 1,864
     - 2,096
   * - Hold buffers
     - 1,867
     - 2,246
   * - Standard cells
     - 88,101
     - 91,761

- The row-gated flops sit one gate deeper than the unit-clock flops they replace, so the 99.8th percentile that sets the balancing target rose by 36 ps and the balancer delayed every other branch to it. The unit gates' enables lose that time (77 ps to spare on R16).
- The 80 row gates split the free-block manager's one leaf group into rows, so 192 more chain links cross a gate and take the 15 ps margin. With the later tree the stage put 232 more delay cells on chain links than R16, over the bound of 2,000.
- The ``aclk`` miss is ``scan_in[6]`` into the first flop of a chain, ``u_config.tick_entry[44][8]/SI``, through five delay cells (410 ps at SS) that port hold repair put there for ``shift`` at FF. The later tree made the port's hold need longer and its ``func`` budget of 530 ps no longer fits in front of them.
- Setup repair in the tree stage took about 35 minutes, from -58.2 ps on 1,406 endpoints to -4.0 ps (500 cells resized, 35 buffers, 6 clones). The whole tree stage of R17, the same flow without the row gates and the sizing, took 18 minutes.

The tree stage's database was simulated with the workload (``workload_vcd.sh`` on its netlist) and its power taken with that activity on the placement estimate at TT (the idle power check with ``estimate_parasitics`` in place of the SPEF, not kept)::

    idle_power: load window annotates 321215 of 321215 pins (100.0%)
    idle_power: load 8.836 mW, idle 1.193 mW
    FIGURE idle_power_ratio_pct 13.5

So the row gates and the leaf sizing took the standard cells from 14.73 mW (R16's tree stage, same estimate) to 8.84 mW, 40% less, which is a ``power_mw`` of about 32.9 with the SRAMs. The idle share rose from 8.6% to 13.5% of the load, against the limit of 15%, because idle power was already mostly the root of the tree and leakage.

Global routing then ended at -98.3 ps (TNS -182,828 ps), against +10.4 ps on R16, and R18 was stopped there rather than routed::

    32   39.8  257.4  113.5 1016.1 ^ fanout14108/Y (BUFx2_ASAP7_75t_L)
                14.7    0.1 1746.7 ^ u_free_blocks.g_tail_row[36].g_entry[3].pair[3]$_DFFE_PP_/D
                             -98.3   slack (VIOLATED)

The worst path runs from ``u_ingress.i1_valid`` through the accept decision into a tail count. Writing each count at its own constant index gave the accepted write a load in all 512 counts, and the fanout bound then split that net with ``BUFx2`` cells of 32 loads, which electrical repair does not choose for timing. 8a0a47e drops the fanout bound, decodes the write by auction before the tick, and moves the gates to ``clk`` beside the unit gates, one per auction for the tail counts (128 flops) and one for its occupancy row, enabled by the unit's enable and registered I1 state. That puts the gated flops back at the depth of the unit-clock flops they replace.

At 8a0a47e, ``signoff run --only lock,design,bench,coverage,mutants`` passes: bench 15 of 15, coverage 99.7% of lines and 98.8% of branches, mutants 26 of 30 (86.7%, at least 85% needed) and 20 of 20 control. Two survivors are new, both holding bit 0 of the written professional count at 0 for one count (auction 10, tick 27 and auction 14, tick 25), which the locked testbench never writes with an even value. The unit bench of the free-block manager fails on each (23 failed checks, built against a copy of the RTL with the mutant written in), and on 961b814's survivor (``tail_write`` stuck at 1 for one count) at each of the 512 counts.

X11 and X12: the per-auction gates at the tree stage
----------------------------------------------------

X11 is ``make grt THREADS=8`` on a clean checkout of 8a0a47e. Synthesis gave 82,191 cells with 921 clock gates, and the place stage ended at +10.4 ps (ideal clocks). The gated flops now sit at the depth of the unit-clock flops, and the tree stage's setup repair met +10.1 ps on the estimate in about 20 minutes, but the tree came out later still and the hold side grew::

    cts: unsized tree, registers 412.2 to 603.8 ps, latency bound 541.1 ps
    clock_balance: round 1, 14427 sinks, 412.3 to 570.6 ps, target 565.8 ps, step 20.0 ps
    clock_balance: 217 buffers removed, 421 added, sinks 549.2 to 595.2 ps, 1% to 99% 553.1 to 589.6 ps
    cts: 13055 of 14427 chain links between flops below one clock gate
    cts: 1985 delay cells on chain links

.. list-table:: After the tree stage (placement estimate, SS setup, FF hold)
   :header-rows: 1

   * - Figure
     - R16
     - R18
     - X11
   * - Setup ``clk`` / ``aclk`` (ps)
     - +1.7 / +41.3
     - -9.1 / -31.5
     - +2.4 / -104.6
   * - Hold (ps)
     - +8.6
     - +8.2
     - +3.6
   * - Balancing target (ps)
     - 517.1
     - 553.4
     - 565.8
   * - Register clock arrivals (ps)
     - 494.4 to 549.3
     - 521.4 to 593.3
     - 550.6 to 614.2
   * - Worst register clock-pin slew (ps)
     - 61.1
     - 80.2
     - 132.2
   * - Delay cells on chain links (fewer than 2,000)
     - 1,864
     - 2,096
     - 1,985
   * - Hold buffers
     - 1,867
     - 2,246
     - 3,027
   * - Standard cells
     - 88,101
     - 91,761
     - 91,339

- The unsized tree's 99.8th percentile was 541.1 ps, 24 ps later than R16's, and after the leaf sizing the balancer found 565.8 ps. On R18's design the sizing had held it (552.9 ps before, 553.4 ps after). The sizing's bound adds each trial's arc delay to the wire delays read before sizing, so it does not see what a weaker leaf does to the edge at its loads. This was not resolved.
- The ``aclk`` miss is again a scan input into a chain's first flop, ``scan_in[7]`` into ``u_config.tick_entry[7][11]/SI`` through five delay cells of the chain-link pass, whose ``aclk`` edge comes 210 ps before the mean register arrival that the port's ``func`` budget counts from.
- At global routing, X11's setup repair went from -87.5 ps on 3,319 endpoints, worst at the chain head ``u_config.tick_entry[18][2]/SI``, to +10.1 ps. The stage ended with no overflow, setup met and hold missed only at the two chain heads on ``aclk``, whose delay cells the setup repair had taken back. X11 was stopped in the ``shift`` session of the stage::

    setup_wns_slow_clk_ps 9.5
    setup_wns_slow_aclk_ps 23.4
    hold_wns_fast_ps -32.8     (u_config.tick_entry[18][2], and -8.4 ps at u_config.tick_entry[7][11])
    standard_cells 91810
- X13, the same stage from X11's placement with the leaf sizing switched off (``CLOCK_BUFFER_SIZES=BUFx12_ASAP7_75t_L``), balanced to 541.1 ps, the unsized tree's own 99.8th percentile, with the registers at 525.2 to 570.6 ps. So on this design the sizing added 24.7 ps, and the gates' structure the other 24 ps over R16::

    clock_balance: round 1, 14427 sinks, 412.2 to 552.0 ps, target 541.1 ps, step 20.0 ps
    clock_balance: 180 buffers removed, 327 added, sinks 525.2 to 570.6 ps, 1% to 99% 527.5 to 567.0 ps

  X13 ended its tree stage with +5.3 ps of setup on ``clk``, -53.4 ps on ``aclk`` at a chain head again, +7.2 ps of hold, registers at 523.3 to 584.7 ps, 1,821 delay cells on chain links, 2,439 hold buffers and 90,526 cells. Its worst register clock-pin slew was still 84.7 ps (``u_ingress.input_data[124]``), so the sizing did not cause that one.

- X12, the same stage with every clock gate first moved to the centre of the cells that it drives, balanced to 566.9 ps, so the gates' placement is not what made the tree later. It was stopped after balancing.

Open after these runs
---------------------

- Release 1.1 is not signed off, and no routed layout of the gated RTL exists. The power of the gating is known only from R18's tree stage (8.84 mW of standard cells at the workload, 13.5% idle).
- The later tree (24 ps from the gates' structure, 24.7 ps more from the leaf sizing on X11) must be removed, since it costs every clock gate enable, the chain heads on ``aclk`` and the hold buffers. The power goal leaves room to drop the leaf sizing (0.78 mW on R16's tree), whose bound did not hold on X11. Without it (X13) the tree stage put 1,821 delay cells on chain links and 2,439 hold buffers, against X11's 1,985 and 3,027.
- The chain heads on ``aclk`` need their port hold and their ``func`` budget met together, for instance by starting no chain on an ``aclk`` flop. On X11 they are the only misses at global routing.
- The worst signal slew of release 1.0 (292.7 ps at FF) is not mended. The fanout bound that was meant to mend it broke setup (R18).
