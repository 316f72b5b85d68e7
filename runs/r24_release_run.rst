R24: the release run of 1.2
===========================

R24 is the release run of release 1.2, started at the release commit fe8c687, which holds the views of 1.2 in ``views/counter_clear/`` (built by ``make eco-views`` on the trial X23) beside 1.1's. It ran in a clean clone of that commit with an empty ``build/``, at ``THREADS=8``, as four commands one after the other:

- ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, from 11:20 to 15:19 (3 h 59 min), with CI beside it for 18 minutes. 1.1's GDS was written at 13:18, its sign-off and own checks ended at 14:06, the ECO's GDS at 14:26, and the ECO's sign-off and own checks at 15:19.
- ``signoff run signoff/pia.toml --release --out build/signoff/release -j 8``, from 15:19 to 15:56 (37 min).
- ``signoff run signoff/pia_counter_clear.toml --release --out build/signoff/release_counter_clear -j 8``, from 15:56 to 16:25 (29 min).
- ``make handoff THREADS=8``, from 16:25 to 16:34 (9 min).

The deciding run R23 at cb2a531 had signed off 1.1's part and was stopped in the ECO's route stage at a session stop. It was not resumed, because R24 makes the same ECO from the same database and scripts.

Release 1.1's part
------------------

Synthesis, the scan netlist, placement, the tree, global routing, the final netlist and the final DEF came out byte for byte as R23's, and so as R21's and R22's. ``make signoff`` gave SIGNOFF PASS for ``signoff/pia.toml`` (29 passed, ``rebuilt`` included), every own check passed, and the 20 figures it wrote for ``pia`` equal the committed ones.

The ECO
-------

The ECO's stages gave the same log lines as on X23, and its final DEF and netlist are byte for byte X23's::

    splice: 16 cells added, 27 reset pins moved to the counter clear, 10 leaf clock gates
    place: 16 new cells placed, 50 nets to route again
    route: round 1 released net11067
    route: clean after round 2
    route_check: 1 violations on routed nets, 1 neighbours released: _039037_
    route_check: 0 violations on routed nets, 0 neighbours released:
    timing: route setup 10.8 ps, hold 4.0 ps, worst slew 312.7 ps, 0 swaps and 0 delay cells chosen
    repair: nothing to repair
    timing: repair setup 10.8 ps, hold 4.0 ps, worst slew 312.7 ps, 0 swaps and 0 delay cells chosen

The ECO, with the synthesis of the patched copy, took 20 minutes from the end of 1.1's own checks to its GDS. Sign-off of the ECO with ``signoff/pia_counter_clear.toml`` passed every class, ``frozen``, ``goals`` and ``rebuilt`` among them::

    PASS  frozen       6 of 6 items passed, 232 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 1 s
    SIGNOFF PASS pia_counter_clear: 30 passed; not applicable: antenna, levels, faults, record

Its ``frozen`` figures are 16 cells added, none removed, resized or moved, and 52 nets rerouted, and its goals ``cells_added`` 16 (at most 1,500), ``cells_moved`` 0 and ``power_mw`` 33.72 (at most 37.0).

Every own check passed on the ECO's layout and netlist: the scan flush through eight chains of 1,803 to 1,804 flops with 0 misses, the four-state reset on the patched RTL and the ECO's netlist (0 unknown of 585 samples), the SLVT share (11.6%), no shape on the removed layers, the clock report, and idle power at 14.3% of load (1.369 of 9.542 mW) with 14,409 of 14,427 flops behind a clock gate.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (R24, ``signoff/pia.toml``)
     - 1.2 (R24, ``signoff/pia_counter_clear.toml``)
   * - Setup at SS / TT / FF, ``func``
     - +27.4 / +205.5 / +292.2 ps
     - +27.1 / +205.8 / +291.8 ps
   * - Setup at SS, ``shift``
     - +4,639 ps
     - +4,628 ps
   * - Hold at FF / SS / TT
     - +4.0 / +4.8 / +5.9 ps
     - +4.0 / +7.6 / +6.0 ps
   * - Worst signal slew and capacitance at FF
     - 310.5 ps, 12.18 fF
     - 310.5 ps, 12.18 fF (the same pins)
   * - Clock skew at SS
     - 59.8 ps
     - 59.8 ps
   * - Register and SRAM clock arrivals at SS (own clock report)
     - 499.2 to 566.3 ps
     - 499.2 to 566.4 ps
   * - Power at the workload, IR drop
     - 33.71 mW, 2.29%
     - 33.72 mW, 2.29%
   * - Wire length, vias
     - 563,322 um, 923,043
     - 563,841 um, 923,784
   * - Placed cells
     - 91,413
     - 91,429

The worst hold path at SS is the same in both, the chain head from ``scan_in[5]`` into ``u_free_blocks.g_tail_auction[15].g_tick[2].pair[3]``, and it went from +4.8 to +7.6 ps in ``func`` (+7.4 to +7.7 ps in ``shift``). We did not trace which change of the extraction moved it. X22, whose route was made before the route check and differs from R24's, gave 60.3 ps of skew, and R24 gives 59.8 ps, as 1.1 does. In 1.2 the resynthesis of the patched RTL, against which ``equiv`` compares the ECO's netlist, has 81,895 cells (1.1's synthesis: 82,191). The ECO's netlist is 1.1's final netlist and the 16 new cells.

Release
-------

``make signoff`` wrote the 20 figures of each configuration to ``runs/signoff.csv``, which the release commit did not yet hold for ``pia_counter_clear``, and ``record`` was then judged by the release runs against them. The release runs of sign-off gave::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS pia: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  frozen       6 of 6 items passed, 219 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS pia_counter_clear: 31 passed; not applicable: antenna, levels, faults

``make handoff`` passed its checks for both releases, with the same lines for each::

    handoff_check: abstract matches the block, every pin has access, 3 timing models complete
    handoff_compare: every model within 10.0 ps of the netlist at slow, fast, typical, and no early clock-to-output after the block's
    handoff_pins: 587 signal and 2 supply pins agree in the abstract, the database and the GDS, each signal pin on one die edge in the same order
    scan_enable_timing: switch scan_en at least 221 ps before a clk edge and at least 335 ps after the one before

1.2's largest gap between a model and the netlist in the wrapper is 8.45 ps (the AXI setup of ``s_axi_araddr[3]`` at SS). The whole release took 5 h 14 min on the project's build machine (15 cores, 48 GB).

The machine's used memory, sampled every 30 s, peaked at 40.8 GB, during the ECO's sign-off run inside ``make signoff`` with nothing beside it, and at 31.0 and 34.9 GB during the two release runs of sign-off. The largest single process took 23.9 GB.

What stays open
---------------

- The 28 pins over 289 ps on two placement repair nets reach 310.5 ps of slew at FF against 320 ps (R21 record), in 1.2 as in 1.1.
- The RTL proof leaves 8 of 44,654 points to random cycles, and four mutants survive the locked testbench, the same four in 1.2 (README, Known limits).
- For nine of the ten counters the patched testbench accepts any count between the model's and that count plus the events in flight after a clear, as the interface leaves their counting edge free.
