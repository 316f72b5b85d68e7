R21: release 1.1, the deciding run of the tree stage by location
================================================================

R20 failed sign-off on one register clock pin at 63.7 ps of slew at TT (R20 record), and the tree stage was changed to give each group of registers within 20 um of one another its own pad chain (1740f99, trial X20). R21 is the deciding run of that tree stage at d6d75a7, whose flow files are those of 1740f99.

How it ran
----------

R21 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a checkout of its own. Its synthesis, floorplan, power grid, scan and placement are R20's files and keys, copied in, because their inputs did not change from 54f715c. The tree stage and everything after it ran again. It ran in two sessions:

- 19:22 to 21:16, the tree stage, global routing, detailed routing and the ECO stage. The session ended during the final stage, which left ``9_final.odb`` written and its log empty.
- 21:38 to 22:37, in the same checkout. The final stage's outputs were removed so that it ran again, and then GDS, the hand-off views, sign-off, the own checks and ``make clock-power`` (59 min).

The tree stage came out exactly as X20's (the same log lines and figures). Global routing had no overflow and ended at +8.9 ps of setup and +10.0 ps of hold at FF. Detailed routing ended with 0 violations. The ECO stage read -30.5 ps on the routed and extracted database, as X20 did, and made 1,161 threshold swaps for setup and one for slew::

    setup_before_ps -30.5
    pass 1 swapped 1136 setup_ps 3.6
    pass 2 swapped 25 setup_ps 11.1
    hold_after_ps 4.0

Result
------

Sign-off failed on ``rebuilt`` alone, which compares ``views/`` (release 1.0's at that commit) with the views just built. Every other class passed, the clock-pin slew among them::

    SIGNOFF FAIL pia (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
    pass slew/func/TT | 53.788 ps (at most 60), u_config.w_data[2]$_DFF_P_/CLK; 0 of 14427 pins over

Every own check passed: scan flush through eight chains of 1,803 to 1,804 flops, the four-state reset on the RTL and the final netlist (0 unknown of 585 samples), SLVT share 11.6%, no shape on the removed layers, the clock report, and idle power at 14.3% of load power (1.368 of 9.541 mW) with 99.9% of flops behind a clock gate. ``make views`` then passed its model check, with every model within 8.5 ps of the netlist (the AXI setup slack of ``s_axi_araddr[3]`` at SS) against 10 ps. The views and ``runs/signoff.csv`` of R21 are committed with this record.

.. list-table::
   :header-rows: 1

   * - Figure
     - R20 (54f715c)
     - R21 (d6d75a7)
   * - ``power_mw`` at the workload (goal at most 37.0)
     - 33.71
     - 33.71
   * - Standard cells: clock, sequential, combinational, leakage (mW)
     - 4.75, 2.03, 2.85, 0.27
     - 4.75, 2.03, 2.85, 0.27
   * - Idle power of the standard cells (own check, limit 15%)
     - 14.3% (1.367 of 9.538 mW)
     - 14.3% (1.368 of 9.541 mW)
   * - Setup ``func`` SS / TT / FF (ps)
     - +25.2 / +198.6 / +288.6
     - +27.4 / +205.5 / +292.2
   * - Hold FF / SS / TT (ps)
     - +4.3 / +8.8 / +6.6
     - +4.0 / +4.8 / +5.9
   * - Clock skew at SS, port registers from the mean arrival, clock-pin slew at TT (ps)
     - 59.0, 36.1, 63.7
     - 59.8, 36.6, 53.8
   * - Register and SRAM clock arrivals at SS (own clock report, ps)
     - 498.5 to 565.2
     - 499.2 to 566.3
   * - Worst unit gate enable at SS (flow, ps); worst per-auction gate enable
     - +62.6 (``u_ingress_gate``); +175.9
     - +66.3 (``u_ingress_gate``); +175.7 (``u_tracker.g_auction[10]``)
   * - Worst signal slew (sign-off, FF), worst capacitance
     - 274.1 ps of 320 ps, 12.3 fF of 23.0 fF
     - 310.5 ps of 320 ps, 12.2 fF of 23.0 fF
   * - Static IR drop
     - 2.28% (15.99 mV)
     - 2.29% (16.00 mV)
   * - Placed cells, utilisation
     - 91,392, 57.1%
     - 91,413, 57.1%
   * - Hold cells (hold repair, chain-link delay cells)
     - 5,010 (3,174, 1,836)
     - 5,029 (3,194, 1,835)
   * - SLVT share
     - 11.5%
     - 11.6%

The hold slack at SS fell from +8.8 to +4.8 ps, on the same path from ``scan_in[5]`` into the first flop of a chain. The worst signal slew rose from 274.1 to 310.5 ps on the same pin (``_108442_/A1``), a load of ``place4931``, whose net was routed differently after the tree changed. The ECO stage gave that driver its SLVT twin for slew, and it has no faster one. The balance added 244 pads (R20: 242), whose span fell from 333 to 249 um, and the clock group kept its 4.75 mW. The RTL proof left the same 8 of 44,654 points to random cycles, and the mutants stayed at 26 of 30 with 20 of 20 control.

The machine's used memory, sampled every 30 s, peaked at 46.9 GB in the first part, when X20's sign-off at ``THREADS=7`` ran beside R21's detailed routing, and at 42.4 GB in the second part, during sign-off with nothing else running. The largest single process took 22.8 GB.

Open after R21
--------------

- Release 1.1 needs a release run started at the commit that holds R21's views.
- The 28 pins over 289 ps on two placement repair nets of 79 and 44 loads reach 310.5 ps of slew at FF against 320 ps (3.0% margin), and their drivers are SLVT already. Both nets are the last level of a placement repair tree that carries a decode of the response's tick at I1 (from ``u_ingress.i1_tick`` and ``u_ingress.i1_valid``) to the tail-count logic of every auction, mostly ``AO21x1`` loads (54 of 79 and 28 of 44). Splitting those nets, or a copy of the tick register for each group of auctions, is the fix, and neither was tried.
- Clock skew at SS is 59.8 ps against the target of about 60 ps.
