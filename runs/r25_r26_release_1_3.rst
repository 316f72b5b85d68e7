R25 and R26: release 1.3, the next base
=======================================

Release 1.3 rebuilds the block from RTL that holds 1.2's counter clear, with spare cells in the standard-cell area and the slew margin of 1.1 recovered at its cause. R25 was the first build, at 2426e66 in the project's own build folder with ``THREADS=8``. It stopped at the ECO stage on one hold miss, and its routed database showed where the slew still stood. R26 is the build with both fixes (38d6ecc), and the one that is signed off.

Sources
-------

The fold (08220b4) applied the counter clear's RTL, model and testbench patches exactly as released, so ``rtl/``, ``model/``, ``tb/`` and ``tests/`` are 1.2's patched copy, and the ECO's stages, patches, configuration and views left main. The unit testbench of the configuration slave did not build, since it had no ``aclk_edge``, and it expected 0x010 to be unmapped (85d0bda fixed both). CI then passed on a clean clone with an empty HOME in 17 min 56 s, ``lock`` included, which closes DR-29.

Synthesis of the folded RTL gave 81,895 cells, 14,427 flops and 921 clock gates, so the clear added no register and the chains keep their lengths.

Spare cells
-----------

``flow/place_spares.py`` runs after the scan swap and before global placement::

    place_spares: 868 spares and 93 tie cells in 31 islands on a 7 x 5 grid (30.3 x 28.4 um), 6 moved off keep-outs and 4 left out, every point within 26.8 um of an island

Six grid points fell on a store bank or its halo, and their islands moved 5.3 to 6.9 um to the nearest clear place in their grid cell. Four cells (two in the ladder channels, two beside the east store banks) have no clear place and no island. The farthest points of the standard-cell area, beside store banks 1 and 3 at the north and south edges, are 26.8 um from an island. Each tie cell has at most 24 loads.

Trial X24 ran sign-off's logic checks on R25's placed database, whose netlist holds the spares, and the early run on its global placement, before any routing::

    PASS  structure    7 of 7 items passed, 27 s
            note: constant outputs that are listed: 5
            note: unread inputs that are listed: 102
    PASS  equiv        6 of 6 items passed, 42 s
    PASS  rtl          7 of 7 items passed, 1206 s
            note: not a full proof: 8 of 44654 compare points rest on 20000 random cycles (u_free_blocks.free_count[1], ...)
    PASS  sdc, constrained, exceptions, placement (early run on 4_place_global.odb)

The spares raised nothing in any of them. Their outputs have no net, so ``structure`` sees no constant output, and ``equiv`` and ``rtl`` compare registers and ports, which the spares do not reach. ``constrained`` finds no endpoint or clock pin on them, since no spare is sequential. Nothing is therefore listed under ``[[allow]]`` for the spares. The listed figures (5 constant outputs and 102 unread inputs) are those of 1.1's configuration.

R25: the first build
--------------------

R25 split the 22 nets of the tail-count read address tree (from ``u_ingress.i1_tick``) that had more than 32 loads, with 26 driver copies. Placement ended at +17.6 ps at SS (R24: +10.4), the tree at +4.1 ps, and global routing at -2.3 ps with no overflow. Detailed routing ended with 0 violations in 45 minutes.

The ECO stage then stopped::

    eco: 213 threshold swaps, setup 12.4 ps, hold -3.5 ps on the extracted routed database
    Error: eco.tcl, 95 eco: the swaps leave hold at -3.5352276802887275 ps

Setup before the swaps was +1.4 ps on the extracted wires, where R24 had -30.5 ps, and the stage needed 213 swaps instead of 1,161. The hold miss was there before the swaps. It is one chain link at FF, from ``u_free_blocks.next_block[155][6]`` to the scan input of ``u_tracker.g_auction[3].professional_row[28]``, whose two flops sit below different clock gates, with a capture clock 50.1 ps later than the launch::

    275.9   clock network delay (propagated)
    313.7 v u_free_blocks.next_block[155][6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    331.4 v scan_hold_buffer_179410641/Y (HB1xp67_ASAP7_75t_L)
    326.0   clock network delay (propagated)
     -3.5   slack (VIOLATED)

Global routing had given it at least +10 ps, the margin of chain links there, so routing and extraction took 13.5 ps from it. The next worst chain link had +6.0 ps. Links below one gate had missed by at most 9.9 ps in R07, which set their smaller margin. A link across two gates sees both branches of the tree move. The fix (38d6ecc) gives the 1,371 links across two gates delay cells to 20 ps at global route, on top of the existing repairs. The tree stage and the global-route stage now share the link margins and the delay-cell loop in ``flow/chain_links.tcl``.

The worst signal slew on the extracted routed database was 299.6 ps (the larger of the two corners in the flow's own timing), against 312.7 ps on the same figure for R24, whose sign-off then read 310.5 ps at FF. The split nets of the read address were no longer among the worst. Of the 240 signal nets with 40 or more loads, three stood apart at 297.5 to 299.6 ps, and the next was at 251.0 ps:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - Worst slew (ps)
   * - ``net4911``
     - ``BUFx10``, a select of the free-block link read (``i4_link0``, ``a_block``)
     - 73
     - 299.6
   * - ``net3867``
     - ``BUFx24``, behind ``NOR2`` ``_116834_``
     - 82
     - 298.3
   * - ``net4269``
     - ``BUFx10``, behind ``NAND2`` ``_091629_``
     - 75
     - 297.5

Each is the last net of a placer buffer tree, as the 79-load net of 1.1 was, so the fix is the same split applied to every buffer net over 64 loads, wherever it lies. On R25's scan database that adds 21 nets and 43 driver copies to the 22 nets and 26 copies of the read address. Clock nets, nets into clock pins and the spares' tie nets are left out, and no fanout bound goes into the SDC.

R26: the build with both fixes
------------------------------

R26 ran at 38d6ecc from the place stage on, in the same build folder, with ``THREADS=8``, from 20:07 to 22:07 for the flow to GDS (placement 12 minutes, the tree 35, global routing 12, detailed routing 53, the ECO, final and GDS stages 6). ``make views`` followed in 12 minutes, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from 22:19.

The split took the 22 read address nets and 21 other buffer nets over 64 loads, with 69 driver copies::

    split_nets: 22 nets below 4 root nets and 21 other buffer nets over 64 loads split into groups of at most 32 loads, 69 driver copies added

Placement ended at +18.4 ps at SS and the tree at +4.8 ps, with the tree as R25's (arrivals 515.0 to 578.5 ps on the placement estimate). Global routing gave 399 delay cells to chain links against the 20 ps margin and ended at +8.0 ps of setup and +9.9 ps of hold, with no overflow::

    chain_links: 12803 of 14427 chain links between flops below one clock gate
    chain_links: pass 1, 399 chain links short of their hold margin
    grt: 399 delay cells on 1624 chain links across clock gates

The link count is 1,624 and not R25's 1,371 because a link whose scan input is driven by a delay cell of the tree stage is not traced back to its flop, and therefore counts as a link across two gates. 111 of the 399 cells went to such links below one gate (a count by a scratch script on ``7_grt.odb``). Detailed routing ended with 0 violations. On the extracted routed database the ECO stage found no pin within 10% of the slew limit, so the worst signal slew was under 288 ps there, and made 438 threshold swaps for setup::

    setup_before_ps -3.9
    hold_before_ps 8.6
    pass 1 swapped 438 setup_ps 17.8
    setup_after_ps 17.8
    hold_after_ps 5.5

The final stage reported +17.8 ps of setup at SS and +5.5 ps of hold at FF, registers clocked at 488.4 to 549.7 ps at SS (61.3 ps apart), and 92,525 placed cells. ``flow/check_floorplan.py`` passed on the final database too, so every spare island still holds its mix, fixed, ``dont_touch`` and on its own tie nets after repair, the tree, routing and the ECO stage.

.. list-table::
   :header-rows: 1

   * - Placed cells (``flow/cell_report.py``)
     - R24, release 1.1 and 1.2's base
     - R26
   * - Logic
     - 76,815
     - 76,557
   * - Clock tree
     - 4,602
     - 4,726
   * - Repair buffers (split copies included in R26)
     - 4,665
     - 4,745
   * - Hold cells: hold repair, delay cells on chain links
     - 5,029: 3,194, 1,835
     - 5,234: 3,001, 2,233 (1,834 of the tree stage, 399 of global route)
   * - Tie cells of the logic
     - 302
     - 302
   * - Spare cells and their tie cells
     - 
     - 961
   * - Total
     - 91,413
     - 92,525

Sign-off of R26
---------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from 22:19 to 22:57 (38 minutes), with the views of 9112dae committed from the same build. Used memory, sampled every 30 s, peaked at 38.7 GB, and the largest process took 23.4 GB::

    PASS  electrical   13 of 13 items passed, 298 s
    PASS  slack        36 of 36 items passed, 302 s
    PASS  rebuilt      7 of 7 items passed, 1 s
    SIGNOFF PASS pia: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff: signoff/pia.toml and every own check passed

``record`` is not applicable in a run with ``--record``, which wrote R26's figures into ``runs/signoff.csv`` in its place. Every own check passed: the scan flush through eight chains of 1,803 to 1,804 flops with 0 misses, the four-state reset on the RTL and the final netlist (0 unknown of 585 samples), SLVT 9.6%, no shape on the removed layers, the clock report, and idle power::

    idle_power: load 9.483 mW, idle 1.338 mW
    idle_power: 961 spare and tie cells, 0.0009 mW in the load window and 0.0009 mW idle
    FIGURE idle_power_ratio_pct 14.1
    FIGURE idle_power_ratio_without_spares_pct 14.10

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (R24, ECO sign-off)
     - 1.3 (R26)
   * - Setup at SS / TT / FF, ``func``
     - +27.1 / +205.8 / +291.8 ps
     - +26.3 / +207.1 / +286.9 ps
   * - Setup at SS, ``shift``
     - +4,628 ps
     - +4,655.7 ps
   * - Hold at FF / SS / TT
     - +4.0 / +7.6 / +6.0 ps
     - +5.3 / +21.1 / +10.9 ps
   * - Worst signal slew at FF / TT / SS
     - 310.5 / 294.4 / 292.1 ps
     - 241.2 / 239.1 / 256.9 ps
   * - Worst capacitance at FF
     - 12.18 fF
     - 17.22 fF (of 23.04 fF)
   * - Clock skew at SS, port registers from the mean arrival (``clk``, ``aclk``)
     - 59.8 ps, 22.9 and 35.8 ps
     - 48.8 ps, 26.6 and 14.9 ps
   * - Register and SRAM clock arrivals at SS (own clock report)
     - 499.2 to 566.4 ps
     - 487.4 to 549.7 ps
   * - Power at the workload, IR drop
     - 33.72 mW, 2.29%
     - 33.66 mW, 2.27%
   * - Idle power of the standard cells
     - 14.3%
     - 14.1%, 14.10% without the spares
   * - Wire length, vias
     - 563,841 um, 923,784
     - 567,587 um, 934,255
   * - Placed cells
     - 91,429
     - 92,525

The worst hold path at FF and SS is now a chain link inside the free-block manager (``free_map[30]`` to ``free_map[93]``), +5.3 ps at FF. The worst setup path at SS runs from ``u_sweep.class_table[6][0]`` to ``u_ingress.i1_tick[1]``, +26.3 ps. The worst signal slew moved off the split nets to ``_117649_/B`` at SS and ``place4634/A`` at FF.

Not met: the delay cells on chain links are 2,233 against fewer than 2,000, because the global-route pass added 399, 111 of them on links below one gate that already had a delay cell (see the classification above). Not run: the release run from a clean checkout of the release commit, and ``signoff run --release``. ``make handoff`` passed inside ``make views`` (models within 8.1 ps of the netlist, 587 pins agree, ``scan_en`` lead 267 ps and lag 351 ps at SS).

The models were compared with 1.2's by ``make compare-models`` (1,727 of 7,848 arcs on 320 pins moved more than 10 ps, the largest -128.8 ps on ``scan_out[4]`` at SS), and every moved pin was traced at SS on R24's and R26's databases by ``make trace-arcs`` (1,274 paths of 319 ports, integration notes, Timing models).
