F02: allocation rate over the whole pro-rata level
==================================================

The locked testbench's workload now times a pro-rata level from the ``clk`` edge that accepts its close to the beat of its last professional record, and repeats the level with 64 professionals as a reference, so that the fixed latency of a close drops out and the sizing pass counts. ``signoff run signoff/pia.toml --only lock,design,bench`` on the tree of 647f0c3 (RTL unchanged since R27) passed 15 of 15 bench items and printed:

.. code-block:: text

   figures: bench_insert_rate_pct=100 bench_alloc_rate_pct=50 bench_close_to_fill_cycles=8 bench_load_start_ns=52 bench_load_end_ns=5958 bench_idle_start_ns=6071 bench_idle_end_ns=8657

A second run with ``--only bench --record`` renewed ``runs/signoff.csv``, and ``--only bench,goals`` showed the goal failing against its row in ``signoff/pending``:

.. code-block:: text

   fail bench_alloc_rate_pct: 50 (at least 100) [open: 50 with two lanes against at least 100 ...]

.. list-table::
   :header-rows: 1

   * - Figure
     - Former window (R27)
     - Whole level (F02)
   * - ``bench_alloc_rate_pct``
     - 100
     - 50
   * - Cycles of the 512 and 64 levels, two lanes
     - 
     - 548 and 100
   * - Unit bench of the sweep, 448 added professionals, two lanes
     - 
     - 448 more cycles (50)
   * - Unit bench of the sweep, 448 added professionals, four lanes
     - 
     - 224 more cycles (50)

Cause
-----

Over a pro-rata level the sweep runs the sizing pass and then the allocate pass, and each sends every professional block of the level through the lanes. The allocate pass starts when the sizing pass has drained, so every professional takes two lane slots. The former window opened at the first record of the allocate pass and left the sizing pass out.

No mend within the plan was found. The first record of the level carries a residue lot when the residue count, which depends on the share of every professional of the level, is larger than its place in time priority, so no record can leave before every share has been sized. The eight macros are all in use, and keeping up to 1,024 shares in flops is far beyond the block's size, so the shares are computed a second time in the allocate pass and the level's blocks are read twice. With one block read a cycle this bounds the rate at 50 with four lanes too, and with two lanes the lanes themselves take each response twice.

Result
------

The miss stands in ``signoff/pending`` under ``pia:goals:bench_alloc_rate_pct``. The sweep's unit bench measures the rate the same way at two and four lanes and keeps both runs as listed misses, which fail CI if the rate check passes or anything else fails. DR-12 is open again. The full sign-off of the block now ends SIGNOFF OPEN on this goal, which was not run here: the layout is unchanged, and only the bench, goals and record checks see the new window.
