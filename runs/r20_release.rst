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

R20: the deciding run of 54f715c
--------------------------------

R20 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of 54f715c with an empty ``build/``, from 15:17 to 18:42 (3 h 24 min, with CI and tree-stage trials beside it). The placement and the tree stage came out exactly as X14's and X19's. Global routing had no overflow and ended at +8.6 ps of setup on ``clk`` and +10.0 ps of hold at FF. Detailed routing ended with 0 violations. The routed and extracted database read -41.6 ps of setup at SS (R19: -11.9 ps), and the ECO stage made 1,038 threshold swaps for setup and none for slew::

    setup_before_ps -41.6
    pass 1 swapped 1026 setup_ps 8.6
    pass 2 swapped 12 setup_ps 15.0
    hold_after_ps 4.3

Sign-off failed on ``clocks`` and on ``rebuilt``, which compares ``views/`` (release 1.0's) with the views just built::

    SIGNOFF FAIL pia (not signed off): 27 passed; failed: clocks, rebuilt; not applicable: frozen, antenna, levels, faults, record
    fail slew/func/TT: 63.669 ps (at most 60), u_ingress.input_data[124]$_DFF_P_/CLK; 1 of 14427 pins over

One register clock pin is over the clock-slew limit at TT. Its net (``clock_balance_net_628067``) is a balance pad, a ``BUFx4`` that the tree stage put at the centre of the five registers that share a leaf net with a later subtree: four of them sit at x = 2.3 um and the fifth, ``u_ingress.input_data[124]``, at (75.7, 70.2) um, 73 um from the pad. The same net gave 56.7 ps on R19, where that flop was an SLVT cell after the ECO and the wire was routed differently. A probe on R20's final database (TT, the run's SPEF) read 65.1 ps on the pin, 60.9 ps with the pad swapped to its SLVT twin, 51.0 ps with a ``BUFx6f`` and 46.9 ps with a ``BUFx12``. A threshold swap alone would leave the pin within a picosecond of the limit, and a larger pad does not fit the routed database without routing again, so the fix is in the tree stage (X20 below).

The other figures against R19:

.. list-table::
   :header-rows: 1

   * - Figure
     - R19 (a619626)
     - R20 (54f715c)
   * - ``power_mw`` at the workload (goal at most 37.0)
     - 33.94
     - 33.71
   * - Standard cells: clock, sequential, combinational, leakage (mW)
     - 4.99, 2.01, 2.86, 0.25
     - 4.75, 2.03, 2.85, 0.27
   * - Idle power of the standard cells (own check, limit 15%)
     - 16.3% (1.594 of 9.774 mW)
     - 14.3% (1.367 of 9.538 mW)
   * - Setup ``func`` SS / TT / FF (ps)
     - +35.4 / +215.6 / +297.3
     - +25.2 / +198.6 / +288.6
   * - Hold FF / SS / TT (ps)
     - +5.9 / +20.2 / +11.2
     - +4.3 / +8.8 / +6.6
   * - Clock skew at SS, port registers from the mean arrival, clock-pin slew at TT (ps)
     - 54.1, 29.6, 56.7
     - 59.0, 36.1, 63.7
   * - Register and SRAM clock arrivals at SS (own clock report, ps)
     - 492.6 to 559.4
     - 498.5 to 565.2
   * - Worst unit gate enable at SS (flow, ps); worst per-auction gate enable
     - +78.2 (``u_ingress_gate``); +325.8
     - +62.6 (``u_ingress_gate``); +175.9 (``u_tracker.g_auction[10]``)
   * - Static IR drop
     - 2.28% (15.98 mV)
     - 2.28% (15.99 mV)
   * - Placed cells, utilisation
     - 91,172, 57.1%
     - 91,392, 57.1%
   * - Hold cells (hold repair, chain-link delay cells)
     - 4,831 (3,007, 1,824)
     - 5,010 (3,174, 1,836)
   * - SLVT share
     - 10.9%
     - 11.5%

Coverage (99.7% of lines, 98.8% of branches), mutants (86.7%, 20 of 20 control), the bench on RTL and both netlists, equivalence, the RTL proof (the same 8 of 44,654 points on random cycles), crossings, DRC and LVS, the grid, routing, electrical and IR checks passed. The own checks: scan flush through eight chains of 1,803 to 1,804 flops, the four-state reset on the RTL and the final netlist (0 unknown of 585 samples), SLVT share 11.5%, no shape on the removed layers and the clock report passed; the idle-power check passed with 14.3% of load power (1.367 of 9.538 mW), and 99.9% of flops sit behind a clock gate. ``make views`` passed its model check (every model within 10 ps of the netlist at every corner, the largest gap 8.3 ps on an AXI setup slack at SS), but R20's views were not committed, since the run is not signed off.

The machine's used memory, sampled every 30 s, peaked at 31.0 GB during synthesis, with CI and the workload simulation of X19's idle estimate beside it, and at 38.2 GB during sign-off, with ``make views`` and two timing probes beside it. The largest single process took 22.9 GB.

Idle power now passes: the standard cells idle at 14.3% of their load power, against R19's 16.3%, and the tree-stage estimate's 13.4% for the same tree (X19). Load power fell from 9.774 to 9.538 mW and idle power from 1.594 to 1.367 mW. The clock group at the workload fell from 4.99 to 4.75 mW.

The clock tree of R20 by kind (``make clock-power``, load window), against R19's in the R19 record: 35 fewer tree delay buffers (103 against 138, 0.50 against 0.71 mW) and 85 more balance pads (242 against 157), which now draw 0.12 mW against 0.18 mW, since most of them sit below the per-auction gates and stop with them::

    kind                                cells   loads  span um  int mW   sw mW  tot mW  masters
    SRAM buffer                             8      12       24   0.037   0.120   0.157  BUFx12:8
    balance buffer                        242     246      333   0.085   0.030   0.115  BUFx4:242
    gate                                  921     930     1400   0.248   0.014   0.265  ICGx1:878 ICGx2:43
    leaf buffer                          2442   14830    20310   0.539   0.531   1.086  BUFx12:2442
    slew buffer                             5       6        8   0.027   0.001   0.028  BUFx12:5
    tree delay buffer                     103     125     1112   0.388   0.114   0.502  BUFx12:103
    upper buffer                         1316    3761    14136   1.322   1.212   2.542  BUFx12:1316
    total                                5037                    2.645   2.023   4.696

X20: balance pads by location
-----------------------------

X20 is X19's checkout and placement (R20's, the same files) with the tree stage of 1740f99, through the tree stage at ``THREADS=7``. Registers that share a net with a later subtree now get one pad chain for each group of them within 20 um of one another (``CLOCK_SLEW_GROUP_UM``, the distance that the slew buffers of the tree stage already used), instead of one chain at the centre of all of them. On the net of R20's miss this gives ``u_ingress.input_data[124]`` a pad of its own. The balance added one buffer more than X19 and reached the same arrivals, and the worst register clock-pin slew of the tree stage's estimate at SS fell from 84.7 ps (X19 and R20, on ``u_ingress.input_data[124]``) to 56.7 ps::

    clock_balance: 231 buffers removed, 459 added, sinks 525.5 to 579.1 ps, 1% to 99% 530.2 to 566.9 ps
    clock_arrival_spread_ps 55.9
    clock_slew_max_ps 56.7 u_ingress.input_data[72]$_DFF_P_/CLK
    cts: 1835 delay cells on chain links

Setup (+2.5 ps on ``clk``), hold (+7.2 ps at FF) and the 2,621 hold buffers came out as in X19, with 90,763 cells against 90,762.

X20 through sign-off at ``THREADS=7``
------------------------------------

X20's checkout was moved to 1740f99, whose flow files are those it ran, and carried on with ``make signoff THREADS=7`` from its tree stage, as a preview. Global routing had no overflow and ended at +8.9 ps of setup and +10.0 ps of hold at FF. The ECO stage read -30.5 ps before its 1,161 swaps and +11.1 ps after them, with hold at +4.0 ps. It could not swap the drivers of 28 pins at 289 to 313 ps of slew, all of them loads of two placement repair buffers that are SLVT already: ``place4931`` (``BUFx10``, 79 loads) and ``place4919`` (``BUFx6f``, 44 loads), which feed the free-block manager's tail counts. Sign-off's ``clocks`` check passed, and so did ``electrical``, ``slack`` and every other check that had ended at the time of writing. ``rebuilt`` failed as expected, since ``views/`` is 1.0's. The RTL proof and the own checks had not ended, so X20 is not a sign-off result. R21, the deciding run at ``THREADS=8`` restarted at the tree stage from R20's placement, reached the same ECO figures (-30.5 ps before, +11.1 ps after, the same 28 pins).

Open after R20
--------------

- Release 1.1 needs a deciding run with X20's tree stage, at ``THREADS=8`` (the thread count of the committed views), and then a release run started at the commit that holds its views. R21 is that deciding run, and it has not ended.
- Two placement repair nets of 79 and 44 loads reach 289 to 313 ps of slew on the routed database, against the Liberty's 320 ps, and their drivers have no faster twin (X20, R21).
- The ingress gate's enable came out at +62.6 ps at SS on R20, against +78.2 ps on R19 and +77.0 ps on R16. The per-auction gates' enables came out at +175.9 ps or more, within what the tree stage allowed for them.
- The routed database read -41.6 ps of setup before the ECO stage, against -11.9 ps on R19, and the ECO stage needed 1,038 threshold swaps against 106. The SLVT share stays at 11.5%, far below its limit of 28%.
