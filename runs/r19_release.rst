R19: release 1.1, the gated design routed
=========================================

Release 1.1 keeps the RTL of 8a0a47e (one clock gate per auction for its tail counts and one for its occupancy row, see the R18 record). Before the full run, the tree stage lost its leaf sizing, every scan chain was made to start on a ``clk`` register, and the ECO stage's slew line moved from 5% to 10% below the limit. This record holds the trials that decided those changes and the deciding run R19.

P02: what sets the balancing target
-----------------------------------

The balancing target is the 99.8th percentile of the register arrivals at SS on the built tree, before balancing. X13 (X11's placement without the leaf sizing) balanced to 541.1 ps, and R16 to 517.1 ps. Probe P02 (``runs/p02_gate_latency.tcl``, run after the tree stage's lines up to its slew buffers, at 7 threads, on each run's own ``5_place.odb``) groups the registers by the nearest clock gate above them::

    R16  probe: 14435 sinks, latest 593.7, target (index 29 from the top) 517.4, median 467.4
    R16  probe: gate u_ladder_gate.u_cell 12 593.7 258.3 16                  (SRAM clock pins, moved up by the balance)
    R16  probe: gate _142454_ 52 520.8 428.3 13                               (count, latest, gate clock input, buffers)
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

Open after these trials
-----------------------

- The register arrivals spread over about 65 ps after global routing, above R16's 57.7 ps at sign-off and the 60 ps that release 1.0 held.
- Global routing ended 8.3 ps short of setup; detailed routing and the ECO stage's threshold swaps have to recover it.
