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

In sign-off, ``rebuilt`` passed 7 of 7 items, so the abstract and the timing models came out byte for byte as the committed views of R27. The final netlist holds 1,667 ``scan_hold_buffer_`` cells. The stages ran 1.7 to 2.7 times longer than on R27's machine. The continuous integration run shared the machine during synthesis and placement and again during detailed routing.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 276 s
   PASS  lvs          7 of 7 items passed, 423 s
   PASS  bench        15 of 15 items passed, 990 s
   PASS  electrical   13 of 13 items passed, 1154 s
   PASS  slack        36 of 36 items passed, 1159 s
   PASS  corners      11 of 11 items passed, 1162 s
   PASS  coverage     3 of 3 items passed, 1346 s

The sign-off run began at 23:04 and had not ended when this record was written, so its verdict, the goals check with the listed allocation rate, and the own checks are not given here.
