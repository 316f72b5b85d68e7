R20: release 1.1, the per-auction gates' delay below the gates
================================================================

R19 met the power goal but idled at 16.3% of its load power, above the 15% limit, because the tree builder's latency balancer clocked the 32 per-auction gates through chains of delay buffers above them (P03 in the R19 record). This record holds the tree-stage trial that moved that delay below the gates (X19) and the deciding run R20.

X19: delay buffers above the per-auction gates taken out
--------------------------------------------------------

X19 is X14's placement (R19's, the same files) with the tree stage of 54f715c, through the tree stage at ``THREADS=7``. Its copy of ``flow/clock_balance.tcl`` differed from the committed one in two comments only. On R19's tree each per-auction gate hung below a chain of the builder's ``BUFx12`` delay buffers (eight of them, ``delaybuf_125_clk`` to ``delaybuf_132_clk``, above 24 gates) and the balance's own pads, which brought its clock to 403 to 462 ps at SS. The tree stage now takes out, from the top down, each delay buffer that leads to per-auction gates alone, while every gate below it keeps 100 ps of enable setup slack with its launching registers moved to the target. The balance then pads those gates' registers at the gate's output::

    clock_balance: 29 delay buffers above clock gates removed, from above 32 gates
    clock_balance: gate u_free_blocks.g_tail_auction\[10\].u_gate.u_cell clocked at 167.0 ps, enable slack at the target 297.6 ps
    clock_balance: gate u_tracker.g_auction\[10\].u_gate.u_cell clocked at 219.7 ps, enable slack at the target 126.4 ps
    clock_balance: round 1, 14427 sinks, 270.1 to 552.0 ps, target 541.1 ps, step 20.0 ps
    clock_balance: 208 of the added buffers below clock gates
    clock_balance: 232 buffers removed, 458 added, sinks 525.5 to 579.1 ps, 1% to 99% 530.2 to 566.9 ps

The free-block manager's gates moved furthest (to 167 to 244 ps), since their enables had 272 to 472 ps of slack at the target. The tracker's gates stopped at 220 to 268 ps, where their enables reach the 100 ps margin plus what is left of a buffer's delay. The balancing target stayed at 541.1 ps, because the buffers that went out fed only gates and no net took new loads. Against X14 at the end of the tree stage:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - X14 (R19's tree)
     - X19
   * - Setup WNS ``clk`` / ``aclk`` at SS (ps)
     - +5.3 / +369.8
     - +2.5 / +355.1
   * - Hold WNS at FF (ps)
     - +7.2
     - +7.2
   * - Register clock arrivals at SS (ps)
     - 523.3 to 584.7 (spread 61.4)
     - 528.2 to 583.7 (spread 55.4)
   * - Hold buffers, chain-link delay cells
     - 2,439, 1,824
     - 2,621, 1,836
   * - Standard cells
     - 90,529
     - 90,762

The tree-stage idle estimate (X19's ``6_cts.odb`` written as a netlist, the workload VCD on it, and the idle-power check's two windows on the placement estimate) gave::

    idle_power: load 8.874 mW, idle 1.189 mW
    FIGURE idle_power_ratio_pct 13.4

The same estimate on R19's tree stage gave 15.7% (load 9.114 mW, idle 1.428 mW), and R19's routed sign-off read 16.3%. Idle power fell by 0.24 mW at the tree stage, and load power by 0.24 mW too, since the pads below the gates run only while their auction is open. The estimate is not the sign-off figure: on R19 extraction added 0.6 points to it. X19 was stopped after the tree stage, and R20 runs the same flow from a clean checkout.
