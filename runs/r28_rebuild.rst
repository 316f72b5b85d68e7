R28: clean rebuild of main with the whole-level allocation window
=================================================================

R28 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of 7b397f2 with an empty ``build/``, from synthesis. The RTL, constraints and flow are those of R27 (d4a60d7). The testbench is the locked one that times the allocation rate over the whole pro-rata level (F02), and the machine is a new one with 2.0 GHz cores. It checks two things before a release run: that a build from scratch gives R27's layout and views, and what sign-off says of the block with the new window.

Every stage reproduced R27's figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - R27 time
     - R28 time
     - R28 result, equal to R27's
   * - Synthesis to placement
     - (R26's database)
     - 21 min
     -
   * - Tree
     - 22 min
     - 38 min
     - setup +4.7 ps at SS on the estimate, 404 hold misses at FF
   * - Global route
     - 19 min
     - 52 min
     - setup -0.2 ps at SS on the estimate
   * - Chain links
     - 8.5 min
     - 15 min
     - 1,499 links short in the first pass, 4 in the second, 1,667 delay cells
   * - Detailed route
     - 52 min
     - 2 h 0 min
     - 0 violations
   * - ECO
     - 5 min
     - 7 min
     - 320 swaps, setup +17.1 ps, 10 cells kept for hold, hold +7.4 ps at FF with the fast corner alone
   * - Fill, GDS, views
     - 19 min
     - 16 min
     -

Sign-off ran for 38 minutes and ended SIGNOFF OPEN, with every check passed but the goal that ``signoff/pending`` lists:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  slack        36 of 36 items passed, 1159 s
   PASS  gatesim      24 of 24 items passed, 1566 s
   PASS  mutants      2 of 2 items passed, 2189 s
   PASS  rtl          7 of 7 items passed, 2287 s
   OPEN  goals        5 of 6 items passed, 0 s
           fail bench_alloc_rate_pct: 50 (at least 100) [open: ...]
   SIGNOFF OPEN pia (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, levels, faults, record

``rebuilt`` shows that the abstract and the timing models came out byte for byte as the committed views of R27. ``--record`` wrote the same 20 figures as R27's, so ``runs/signoff.csv`` is unchanged: setup +20.9 ps and hold +6.2 ps, 33.645 mW, 81,895 cells after synthesis. The final netlist holds 1,667 ``scan_hold_buffer_`` cells. ``lock`` had nothing to compare in a clone outside the project's folder. The gate-level runs of the new testbench passed on the synthesised and final netlists. The stages ran 1.7 to 2.7 times longer than on R27's machine, and the continuous integration run shared the machine during synthesis, placement and detailed routing. The own checks after the sign-off command passed: scan flush through 8 chains of 1,803 to 1,804 flops, four-state reset on the RTL and the netlist, SLVT share, GDS layers, and idle power (1.335 of 9.471 mW, 14,409 of 14,427 flops gated). ``make chain-link-miss``, the last step of ``make signoff``, had not ended when this record was written.
