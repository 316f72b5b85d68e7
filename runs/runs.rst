Runs
====

Each row is a run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) in ``func`` unless a column says otherwise. Records of the runs are beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk (ps)
     - TNS (ps)
     - Hold FF (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - R01
     - 86692f3
     - synthesis, ``LANES`` = 4
     - 
     - 
     - 
     - 
     - 
     - 97,259
     - r01_lane_count
   * - R02
     - 86692f3
     - global placement, ``LANES`` = 2
     - 
     - 
     - 
     - 
     - 
     - 82,648
     - r01_lane_count
   * - R03
     - bcdb221
     - detailed placement with scan chains
     - +21.9
     - 0
     - -10.1 (ideal clocks)
     - 
     - 
     - 81,305
     - r03_placement
   * - R04
     - 409dc06
     - global route
     - +10.0
     - 0
     - +15.0
     - 0
     - 
     - 101,969
     - r04_clock_tree_global_route
   * - R05
     - 32000ab
     - detailed route, fill, GDS (flow's own extraction)
     - +7.5
     - 0
     - +5.2
     - 0
     - 0
     - 101,969
     - r05_route_gds
   * - F01
     - 624f9f6
     - bench, coverage and mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - f01_bench_coverage_mutants
   * - C01
     - 47a7eb6
     - own checks on the scan-inserted netlist
     - 
     - 
     - 
     - 
     - 
     - 
     - c01_own_checks
   * - R06
     - 5ffedbf, 2d95915
     - clean rebuild to GDS, whole sign-off run
     - -25.3 (sign-off -12.6)
     - -155.9
     - +4.2 (sign-off +2.2)
     - 0
     - 0
     - 102,147
     - r06_clean_build_signoff
   * - R07
     - 69eb6d5
     - ECO threshold swaps, whole sign-off run, own checks
     - +18.3 (sign-off +25.7)
     - 0
     - +4.2 (sign-off +2.9)
     - 0
     - 0
     - 102,147
     - r07_eco_signoff
   * - R08
     - 6ba2ff6 (working tree)
     - synthesis to the tree stage; stopped at its last line
     - +1.7 (estimate)
     - 0
     - +8.6
     - 
     - 
     - 88,093 after the tree
     - r08_r10_closure
   * - R09
     - f765e13
     - clean checkout, whole sign-off run, own checks
     - +14.3 (sign-off +20.9)
     - 0
     - +3.0 (sign-off -6.2, shift)
     - 0
     - 0
     - 89,436
     - r08_r10_closure
   * - R10, R11
     - d36f5a3, e3fe088
     - clean checkouts, stopped in routing and in the tree stage
     - 
     - 
     - 
     - 
     - 
     - 
     - r08_r10_closure
   * - R12, R13
     - 8a8460e, 262cdb4, 948425e
     - clean checkouts, stopped in synthesis and at global routing; R13 was continued from global routing and lost with the machine in detailed routing
     - +10.3 (estimate)
     - 0
     - +10.0 (estimate)
     - 0
     - 
     - 88,361 after global routing
     - r12_r17_closure
   * - R15
     - 2434929
     - clean checkout; routed, stopped in the ECO stage on hold
     - -4.2 before the ECO stage
     - 
     - -3.2 at SS (scan_in[5])
     - 0
     - 0
     - 88,361
     - r12_r17_closure
   * - R16
     - fec9045
     - R15's folder from the scan stage (synthesis to placement unchanged), whole sign-off run with --record, own checks, hand-off; SIGNOFF PASS
     - +11.9 (sign-off +21.6)
     - 0
     - +4.7 (sign-off +4.8)
     - 0
     - 0
     - 88,689
     - r12_r17_closure
   * - R17
     - fec9045, then b0feec7
     - release run: clean checkout, the flow to the hand-off views, then sign-off at the release commit
     - +11.9 (sign-off +21.6)
     - 0
     - +4.7 (sign-off +4.8)
     - 0
     - 0
     - 88,689
     - r12_r17_closure
   * - P01
     - 7fa2a6b
     - power by instance and clock tree by kind and depth on R17's routed database (the same as R16's)
     - 
     - 
     - 
     - 
     - 
     - 88,689
     - r18_power
   * - T01 to T08
     - f5c0c99 (working tree)
     - tree stage trials of buffer sizing, on R16's placement (one full tree stage) and on R16's tree (seven sizings), power on the placement estimate
     - -21.2 (full tree stage, every buffer sized)
     - 
     - 
     - 
     - 
     - 
     - r18_power
   * - R18 (first tries)
     - f5c0c99, 5df32a8, 961b814
     - clean checkouts: stopped in synthesis (tracker memory), by hand after the gate review, and in the tree stage (a variable name clash)
     - 
     - 
     - 
     - 
     - 
     - 
     - r18_power
   * - R18
     - 961b814, then 31a6088 from the tree stage
     - clean checkout; global routing, stopped there; power at the tree stage with its own workload VCD (8.84 mW of standard cells, 13.5% idle)
     - -98.3 (estimate)
     - -182,828
     - +10.0 (estimate)
     - 0
     - 
     - 92,224 after global routing
     - r18_power
   * - X11, X12, X13
     - 8a0a47e (X12 with the gates moved to their loads in the working tree, X13 without leaf sizing)
     - clean checkout, stopped in the ``shift`` session of global routing (X11), and the tree stage again from X11's placement to its balancing (X12, X13)
     - +9.5 at global routing (tree stage +2.4, ``aclk`` -104.6)
     - 0
     - -32.8 at global routing (two chain heads on ``aclk``)
     - 0
     - 
     - 91,810 after global routing
     - r18_power
   * - P02, X14, X15, X16
     - fec9045 and 8a0a47e (P02), 9eabe3e (X14), 165e92f (X15), 5d75c05 without ``-balance_levels`` (X16)
     - the tree stage up to its slew buffers on R16's and X13's placements (P02); from X11's global placement through global routing (X14) and through the tree stage (X15, X16), at ``THREADS=7``
     - -8.3 at global routing (X14; tree stage +5.3, ``aclk`` +369.8)
     - -37.9
     - +10.0 at global routing
     - 0
     - 
     - 91,051 after global routing
     - r19_release
   * - R19
     - a619626
     - clean checkout, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``: SIGNOFF FAIL on ``rebuilt`` only (``views/`` is 1.0's), own check idle power 16.3% (limit 15%); ``power_mw`` 33.94
     - +35.4
     - 0
     - +5.9
     - 0
     - 0
     - 91,172
     - r19_release
   * - P03, X17, X18
     - a619626 (P03, R19's database), 9926e7d with the per-auction gates below the unit gates (X17), 0cff824 with a gate lift in the tree stage (X18)
     - idle-window power of the always-running tree buffers (P03); clean checkout through the tree stage at ``THREADS=7`` (X17, balancing target 600.6 ps); X14's placement to the tree stage's balance (X18, target 593.7 ps)
     - 
     - 
     - 
     - 
     - 
     - 
     - r19_release
   * - X19
     - 54f715c
     - X14's placement through the tree stage at ``THREADS=7``: delay buffers above the per-auction gates taken out, pads below the gates; tree-stage idle estimate 13.4% (R19's tree stage 15.7%)
     - +2.5 at the tree stage (``aclk`` +355.1)
     - 0
     - +7.2
     - 
     - 
     - 90,762 after the tree stage
     - r20_release
   * - R20
     - 54f715c
     - clean checkout, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``: SIGNOFF FAIL on ``clocks`` (one register clock pin at 63.7 ps at TT, limit 60) and ``rebuilt`` (``views/`` is 1.0's); own checks pass, idle power 14.3%; ``power_mw`` 33.71
     - +25.2
     - 0
     - +4.3
     - 0
     - 0
     - 91,392
     - r20_release
   * - X20
     - 1740f99
     - R20's placement through the tree stage at ``THREADS=7``: balance pads by location; worst register clock-pin slew of the estimate at SS 56.7 ps (R20's tree stage 84.7 ps)
     - +2.5 at the tree stage (``aclk`` +355.0)
     - 0
     - +7.2
     - 
     - 
     - 90,763 after the tree stage
     - r20_release
   * - R21
     - d6d75a7
     - R20's placement, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from the tree stage, over two sessions: SIGNOFF FAIL on ``rebuilt`` alone (``views/`` is 1.0's); own checks pass, idle power 14.3%; ``power_mw`` 33.71; its views committed
     - +27.4
     - 0
     - +4.0
     - 0
     - 0
     - 91,413
     - r21_release
   * - R22
     - 35bfe9a
     - release run: clean clone of the release commit, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, ``signoff run --release``, ``make handoff``: SIGNOFF PASS with ``--release`` (30 passed, ``record`` and ``rebuilt`` included), own checks and hand-off pass; layout byte for byte as R21
     - +27.4
     - 0
     - +4.0
     - 0
     - 0
     - 91,413
     - r22_release_run
   * - X21
     - R22's checkout with the ECO's files (before C1)
     - counter clear ECO on R22's final database, ``make signoff-one`` with the ECO's settings: 27 classes passed; ``frozen`` (an exception that matched no change), ``routing`` (one corner spacing against a held net's patch), ``rebuilt`` and ``record`` failed
     - +27.1
     - 0
     - +4.0
     - 0
     - 1
     - 91,429
     - x21_x23_counter_clear_eco
   * - X22
     - R22's checkout with the ECO's files (before C1)
     - X21 with the clear's AND3x4, the neighbours' patches held and the chain list as an input: 28 classes passed, own checks pass; ``routing`` (one corner spacing against a held net's via, which the router did not judge), ``rebuilt`` and ``record`` failed
     - +27.1
     - 0
     - +4.0
     - 0
     - 1
     - 91,429
     - x21_x23_counter_clear_eco
   * - X23
     - R22's checkout with the ECO's files (7d0f386's scripts)
     - X22 with the route check: the check released the neighbour of X22's violation, the second attempt was clean; partial sign-off (routing, frozen, slack, electrical, equiv, placement, LVS) passed
     - +27.1
     - 0
     - +4.0
     - 0
     - 0
     - 91,429
     - x21_x23_counter_clear_eco
   * - R23
     - cb2a531
     - deciding run of release 1.2: clean clone, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. 1.1's part: synthesis, placement, final DEF and netlist byte for byte R22's; SIGNOFF PASS with ``signoff/pia.toml`` (29 passed, ``rebuilt`` included) and every own check passed (idle 14.3%) at 10:55; the ECO's part was in its route stage at a session stop and was not resumed, since the release run R24 repeats it
     - +27.4
     - 0
     - +4.0
     - 0
     - 0
     - 91,413
     - 
   * - R24
     - fe8c687
     - release run of 1.2: clean clone, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (SIGNOFF PASS for ``pia``, 29 passed, and ``pia_counter_clear``, 30 passed, every own check passed on both; 1.1's layout byte for byte R23's, the ECO's X23's), then ``--release`` on both (30 and 31 passed) and ``make handoff`` (passed), 5 h 14 min; figures of 1.2
     - +27.1
     - 0
     - +4.0
     - 0
     - 0
     - 91,429
     - r24_release_run
   * - R25
     - 2426e66
     - release 1.3's first build (the clear in the RTL, spare cells, the read address split): detailed route with 0 violations, stopped at the ECO stage on hold -3.5 ps at FF on one chain link across two clock gates; worst slew 299.6 ps on three other buffer nets of 73 to 82 loads
     - +12.4 (after 213 swaps)
     - 0
     - -3.5
     - 0
     - 0
     - 91,778 (global route)
     - r25_r26_release_1_3
   * - X24
     - 2426e66
     - trial sign-off on R25's placed database with the spares: ``structure``, ``equiv``, ``rtl`` passed, and the early run (``sdc``, ``constrained``, ``exceptions``, ``placement``) on its global placement
     - 
     - 
     - 
     - 
     - 
     - 
     - r25_r26_release_1_3
   * - R26
     - 38d6ecc
     - release 1.3's build with the chain-link and split fixes, views at 9112dae: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS (29 passed) and every own check passed; worst slew 241.2 ps at FF; 2,233 delay cells on chain links
     - +26.3
     - 0
     - +5.3
     - 0
     - 0
     - 92,525
     - r25_r26_release_1_3
   * - R27
     - d4a60d7
     - release 1.3's deciding build with the chain-link margins from measured misses (links padded at global route with the fast corner alone, ECO hold floor), from the tree stage on R26's placed database; a first global-route attempt stopped on a floating-point exception in the new chain-link stage and lost its database, and ran again after d4a60d7; ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS (29 passed) and every own check passed; 1,667 delay cells on chain links
     - +20.9
     - 0
     - +6.2
     - 0
     - 0
     - 91,877
     - r27_chain_link_margins
   * - F02
     - 647f0c3
     - locked testbench with the allocation rate over the whole pro-rata level, ``signoff run --only lock,design,bench`` and ``--only bench --record``: 15 of 15 bench items passed, ``bench_alloc_rate_pct`` 50 (listed in ``signoff/pending``)
     - 
     - 
     - 
     - 
     - 
     - 
     - f02_allocation_rate
   * - R28
     - 7b397f2
     - clean rebuild of main from synthesis on a new machine with the whole-level allocation window, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``: every stage gave R27's figures and SIGNOFF OPEN (27 passed, ``goals`` open on the listed allocation rate), ``rebuilt`` passed (views byte for byte R27's), figures equal to R27's
     - +20.9
     - 0
     - +6.2
     - 0
     - 0
     - 
     - r28_rebuild
