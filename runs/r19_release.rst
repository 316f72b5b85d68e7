R19: release 1.1, the gated design routed
=========================================

Release 1.1 keeps the RTL of 8a0a47e (one clock gate per auction for its tail counts and one for its occupancy row, see the R18 record). Before the full run, the tree stage lost its leaf sizing, every scan chain was made to start on a ``clk`` register, and the ECO stage's slew line moved from 5% to 10% below the limit. This record holds the trials that decided those changes and the deciding run R19.

P02: what sets the balancing target
-----------------------------------

The balancing target is the 99.8th percentile of the register arrivals at SS on the built tree, before balancing. X13 (X11's placement without the leaf sizing) balanced to 541.1 ps, and R16 to 517.1 ps. Probe P02 (``runs/p02_gate_latency.tcl``, run after the tree stage's lines up to its slew buffers, at 7 threads, on each run's own ``5_place.odb``) groups the registers by the nearest clock gate above them. Each gate line gives the gate, its register and SRAM clock pins, the latest of them, the gate's own clock input arrival (ps) and the buffers on the latest path. R16's latest pins are the ladder SRAMs' clock pins, which the balance moves up the tree::

    R16  probe: 14435 sinks, latest 593.7, target (index 29 from the top) 517.4, median 467.4
    R16  probe: gate u_ladder_gate.u_cell 12 593.7 258.3 16
    R16  probe: gate _142454_ 52 520.8 428.3 13
    R16  probe: gate u_free_blocks_gate.u_cell 2402 500.7 158.9 12
    X13  probe: 14435 sinks, latest 603.8, target (index 29 from the top) 541.1, median 462.1
    X13  probe: gate u_tracker.g_auction\[8\].u_gate.u_cell 64 541.9 455.6 16
    X13  probe: gate u_free_blocks.g_tail_auction\[3\].u_gate.u_cell 128 533.0 406.6 15
    X13  probe: gate u_free_blocks.g_tail_auction\[1\].u_gate.u_cell 128 531.7 406.8 15

On X13 the 32 per-auction gates take their clock at 400 to 456 ps, the depth of the registers beside them, while the unit gates take it at 150 to 280 ps. The tree builder's latency balancer (``Balancing latency for clock clk``, 148 delay buffers) delays those gates' clocks to about the arrival of the registers beside them, so the 3,072 registers below them come the gate and its two-level subtree later, up to 541.9 ps against a median of 462.1 ps, and set the target. The median register is no later than on R16 (462.1 against 467.4 ps). The 24 ps is therefore the structure of the per-auction gates in the built tree, not the gates' placement (X12 in the R18 record) and not the leaf sizing (which added its own 24.7 ps on X11).

X14: chains start on clk, no leaf sizing
----------------------------------------

X14 is X11's checkout moved to 9eabe3e (leaf sizing taken out, chain heads on ``clk``), from X11's global placement at ``THREADS=7``. The stitcher moved two chain heads, those of chains 6 and 7, off ``aclk`` registers (``u_config.tick_entry[18][2]`` and ``u_config.tick_entry[7][11]``) onto ``u_ingress.insert_size[8]`` and ``u_free_blocks.owner[238][1]``::

    chain_heads_moved_onto_clk 2
    chain 6 length 1804 wire_um 4442 first u_ingress.insert_size\[8\]$_DFF_P_ (clk) last u_sweep.r_valid$_SDFFE_PN0P_
    chain 7 length 1804 wire_um 4923 first u_free_blocks.owner\[238\]\[1\]$_DFF_P_ (clk) last u_config.s_axi_rvalid$_SDFFE_PP0P_

The tree stage balanced to 541.1 ps as X13 did, and the ``aclk`` miss at the chain heads is gone::

    clock_balance: 180 buffers removed, 327 added, sinks 525.2 to 570.6 ps, 1% to 99% 527.5 to 567.0 ps
    cts: 1824 delay cells on chain links

.. list-table:: X14 against R16 (placement estimate after the tree stage, global-route estimate after global routing; SS setup, FF hold)
   :header-rows: 1

   * - Figure
     - R16, tree stage
     - X14, tree stage
     - X14, global routing
   * - Setup ``clk`` / ``aclk`` (ps)
     - +1.7 / +41.3
     - +5.3 / +369.8
     - -8.3 / +352.1
   * - Hold (ps)
     - +8.6
     - +7.2
     - +10.0
   * - Balancing target (ps)
     - 517.1
     - 541.1
     - 
   * - Register clock arrivals (ps)
     - 494.4 to 549.3
     - 523.3 to 584.7
     - 538.5 to 603.2
   * - Worst register clock-pin slew (ps)
     - 61.1
     - 84.7
     - 85.6
   * - Delay cells on chain links (fewer than 2,000)
     - 1,864
     - 1,824
     - 
   * - Hold buffers of the tree stage
     - 1,867
     - 2,439
     - 
   * - Worst clock gate enable slack, ``clk`` (ps)
     - 29.7 (``u_ingress_gate``)
     - 26.5 (a synthesis gate)
     - 
   * - Standard cells
     - 88,101
     - 90,529
     - 91,051

- Global routing had no overflow (23.97% of the resources used, M2 at 51.8%). Its ``func`` setup repair went from -78.2 ps on 3,347 endpoints to +10.1 ps. Hold repair then added 447 buffers in ``func`` (262 of them on input ports with their 30 ps margin) and 121 in ``shift``, and the stage ended at -8.3 ps (TNS -37.9 ps), worst from ``u_ingress.i1_valid`` into the occupancy row of auction 9. That capture register is clocked 80 ps before the launch at SS with the 5% derates, of which the clock reconvergence credit gives back 9.5 ps.
- The later tree is the price of the per-auction gates (P02): against R16 it costs 572 more hold buffers at the tree stage and 3.2 ps of the worst gate enable's slack, and it puts 40 fewer delay cells on chain links. The register arrivals spread over 61.4 ps after the tree stage and 64.6 ps after global routing, against 54.9 ps on R16.

X14's layout after global routing (``flow/layout_picture.tcl`` on its ``7_grt.odb``, reduced to 800 pixels and 64 colours as ``make readme-picture`` does): the four ladder banks west and the four store banks in the middle and east, under the M5, M6 and M7 straps, with the cells spread over the whole core.

.. image:: ../doc/images/x14_grt.png

X15: moving the gates up the tree
---------------------------------

X15 is X14's placement with ``flow/clock_balance.tcl`` of 165e92f: before the target is taken, each clock gate moves its clock input up past its driving buffers while its latest register stays no earlier than the median of all registers, its enable keeps the setup margin and a balance step, and no net takes more than six loads. 17 gates moved 25 levels, among them four unit gates by 27 to 62 ps::

    clock_balance: gate u_ingress_gate.u_cell moved up 2 levels to delaynet_100_clk, 62.3 ps, latest sink was 529.1 ps
    clock_balance: 17 clock gates moved up 25 levels in all, 9 buffers left without loads removed, median of all sinks 462.1 ps
    clock_balance: round 1, 14427 sinks, 401.1 to 552.0 ps, target 536.9 ps, step 20.0 ps
    clock_balance: 184 buffers removed, 282 added, sinks 521.4 to 565.1 ps, 1% to 99% 524.1 to 561.6 ps
    cts: 1795 delay cells on chain links

The target fell by 4.2 ps only, because the nets that took the gates slowed: a probe of the same move with no load bound on X13 had put 15 gate clock pins on one net and reached 528.8 ps. The tree stage ended at -0.6 ps of setup on ``clk`` against X14's +5.3 ps, with 2,653 hold buffers against 2,439. The move was taken out again (ceee05c) and X15 was stopped at the start of global routing.

X16: the tree builder without ``-balance_levels``
-------------------------------------------------

X16 is X14's placement with ``-balance_levels`` taken off ``clock_tree_synthesis`` in a scratch copy of ``flow/cts.tcl``. The builder's latency balancer inserted the same 148 delay buffers, and the balance found the same target::

    clock_balance: round 1, 14427 sinks, 412.2 to 552.0 ps, target 541.1 ps, step 20.0 ps
    clock_balance: 180 buffers removed, 327 added, sinks 525.2 to 570.6 ps, 1% to 99% 527.5 to 567.0 ps

The option is therefore not what places the per-auction gates, and the flow keeps it. X16 was stopped in the tree stage's timing repair.

R19: the deciding run of a619626
--------------------------------

R19 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of a619626 with an empty ``build/``, from 09:16 to 12:28 (3 h 11 min, with CI, X16 and other trials beside it on the 15 cores). The machine's used memory, sampled every 30 s, peaked at 22.2 GB during global placement, with CI beside it. Synthesis gave 82,191 cells with 921 clock gates. The placement, the tree stage and global routing came out exactly as X14's (the same figures at 7 and 8 threads). Detailed routing ended with 0 violations, and the ECO stage made 106 threshold swaps for setup and none for slew, since no pin was within 10% of the limit on the extracted wires::

    setup_before_ps -11.9
    pass 1 swapped 106 setup_ps 21.7
    hold_after_ps 6.1

R19's routed layout (``flow/layout_picture.tcl`` on its ``9_final.odb``, reduced to 800 pixels and 64 colours as ``make readme-picture`` does):

.. image:: ../doc/images/r19_route.png

Sign-off failed on ``rebuilt`` alone, which compares ``views/`` (release 1.0's) with the views just built, and the own checks failed on idle power::

    SIGNOFF FAIL pia (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
    idle_power: load 9.774 mW, idle 1.594 mW
    idle_power: FAIL idle power is 16.3% of load power, above 15%
    signoff: failed: signoff idle_power

.. list-table:: R19 against R16 (sign-off unless named)
   :header-rows: 1

   * - Figure
     - R16 (release 1.0)
     - R19
   * - ``power_mw`` at the workload (goal at most 37.0)
     - 38.75
     - 33.94
   * - Standard cells: clock, sequential, combinational, leakage (mW)
     - 6.79, 5.05, 2.84, 0.24
     - 4.99, 2.01, 2.86, 0.25
   * - Idle power, standard cells (own check, at most 15% of load)
     - 1.265 of 14.688 mW, 8.6%
     - 1.594 of 9.774 mW, 16.3%
   * - Setup ``func`` SS / TT / FF (ps)
     - +21.6 / +216.7 / +295.1
     - +35.4 / +215.6 / +297.3
   * - Hold FF / SS / TT (ps)
     - +4.8 / +15.9 / +7.9
     - +5.9 / +20.2 / +11.2
   * - Clock skew at SS, port registers from the mean arrival, clock-pin slew at TT (ps)
     - 57.7, 26.7, 53.2
     - 54.1, 29.6, 56.7
   * - Register and SRAM clock arrivals at SS (own clock report, ps)
     - 459.6 to 522.0
     - 492.6 to 559.4
   * - Static IR drop
     - 2.30% (16.09 mV)
     - 2.28% (15.98 mV)
   * - Worst unit gate enable at SS (flow, ps)
     - +77.0 (``u_ingress_gate``)
     - +78.2 (``u_ingress_gate``)
   * - Placed cells, utilisation
     - 88,689, 56.5%
     - 91,172, 57.1%
   * - Mutants, control mutants
     - 93.3%, 100%
     - 86.7%, 100%

Coverage (99.7% of lines, 98.8% of branches), the bench on RTL and both netlists, equivalence, crossings, DRC and LVS, the grid, routing and electrical checks passed as on R16. The own checks other than idle power passed: scan flush through eight chains of 1,803 to 1,804 flops, the four-state reset on the RTL and the final netlist (0 unknown of 585 samples), SLVT share 10.9%, no shape on the removed layers, the clock report, and 99.9% of flops behind a clock gate.

The clock tree of R19 by kind (``make clock-power``, load window)::

    kind                                cells   loads  span um  int mW   sw mW  tot mW  masters
    gate                                  921     930     1390   0.248   0.014   0.265  ICGx1:878 ICGx2:43
    leaf buffer                          2442   14830    20311   0.539   0.532   1.086  BUFx12:2442
    tree delay buffer                     138     176     1372   0.551   0.155   0.707  BUFx12:138
    upper buffer                         1316    3745    14115   1.321   1.182   2.511  BUFx12:1316
    total                                4987                    2.850   2.056   4.934

The gates cut the load window's standard-cell power by a third, but the idle power rose from 1.265 to 1.594 mW, all of it in the clock group (1.301 mW idle against R16's 0.987 mW; sequential and combinational cells idled at the same 0.29 mW). The per-auction gates hang on ``clk`` beside the unit gates, and the tree builder's latency balancer put their clock inputs at the depth of the registers (P02), through trunks of upper and delay buffers that no unit gate switches off. When the block idles and the unit gates close, those trunks keep running. R19's views were not copied, since the run is not signed off.

P03: which tree cells run while the block idles
-----------------------------------------------

Probe P03 (``runs/p03_idle_tree.tcl``, on R19's final database, SPEF and the idle window of the idle-power check) takes the 119 tree buffers that sit above or beside the clock gates, which run in every window, and groups them by what lies below each before the first gate::

    probe: auction_only              56 cells 0.3065 mW
    probe: shared_with_auction       16 cells 0.1060 mW
    probe: other_gates               24 cells 0.1167 mW
    probe: registers_only            23 cells 0.1630 mW

The trunks that lead only to per-auction gates take 0.31 mW whatever the block does, and 0.11 mW more is shared with other gates. Idle power has to fall by 0.13 mW to reach 15% of R19's load power. In R16 the same counts and rows sat below the unit gates, which close in idle.

X17: the per-auction gates below the unit gates
-----------------------------------------------

X17 is a clean checkout of 9926e7d with the per-auction gates moved below their unit gate in the working tree (their clock is the unit's gated clock and their enables lose the unit-enable term), run through the tree stage at ``THREADS=7``. The locked bench (15 of 15), coverage and mutants (26 of 30, the same four survivors; 20 of 20) passed on that RTL, and so did the unit benches. Synthesis gave 82,201 cells. The tree builder's latency balancer again hung the gates at the depth of the registers beside them, now inside the unit's subtree, and the tree stage balanced to 600.6 ps, 59.5 ps later than X14::

    clock_balance: round 1, 14427 sinks, 467.0 to 613.1 ps, target 600.6 ps, step 20.0 ps
    clock_balance: 224 buffers removed, 279 added, sinks 585.0 to 647.0 ps, 1% to 99% 588.1 to 642.4 ps

A tree that late costs every hold check and the derated clock paths, so the change was not committed.

X18: lifting the top gates and padding below them
-------------------------------------------------

X18 is X14's placement with a scratch ``flow/clock_balance.tcl`` on 0cff824: before the target is taken, each clock gate with no gate above it moves its clock input up past the buffers whose subtrees hold only gates, while its enable keeps the setup margin and a balance step and the new net's driver lies within 40 um of the gate, and the buffers left without loads go. Pads for a gate's subtree then go on the gate's output, where they stop with the gate. 26 gates moved, twelve of them onto one net (``delaynet_124_clk``), and the unit gates of the store and the sweep moved by 204 and 100 ps. The loaded nets slowed the gates' registers, and the balance found 593.7 ps::

    clock_balance: gate u_store_gate.u_cell lifted past 8 buffers to clknet_leaf_8_clk, 204.3 ps
    clock_balance: round 2, 14427 sinks, 557.4 to 687.6 ps, target 593.7 ps, step 27.0 ps

X18 was stopped in the balance. A lift needs new drivers for the gates it moves, not only the nets above them.

Open after these trials
-----------------------

- Idle power is 16.3% of load power on R19, above the 15% limit: the per-auction gates' clock trunks run while the block idles (0.31 mW, P03). Below the unit gates the gates cost 59.5 ps of tree latency (X17). The next step is in the tree stage: give each per-auction gate a short trunk of its own from high in the tree, with the balance delay below the gate, where it stops with the gate. Moving the gates onto the nets above them (X15, X18) loaded those nets and made the tree later.
- Setup and skew came back at sign-off (R19: +35.4 ps at SS, skew 54.1 ps), but the register arrivals are 33 to 37 ps later than R16's, which costs hold buffers.
