X21 to X23: the counter clear ECO on release 1.1's database
============================================================

Release 1.2 adds ``COUNTER_CONTROL`` as an ECO on release 1.1's final database. We tried the ECO three times on the database of the release run R22 (35bfe9a), in R22's checkout with the ECO's files copied in and a build folder of its own for each trial, before committing the candidate. The trials ran at ``THREADS=8``.

The ECO
-------

- ``splice.py`` finds the core reset's tree from the synchroniser's last stage and walks back from the 320 counter flops' D pins and from the enables of their clock gates. Synthesis had given the counters ten leaf clock gates below ``u_config_gate``, each enabled by its event or the reset. The reset enters those cones at 27 pins: 17 take ``rst`` (ten NOR2 gates that each feed a counter's 32 bits, and seven OR3 gates on single bits) and 10 take it inverted (``counter_enable``'s AND2 and the leaf gates' enables). The script checks that each of those gates feeds only counters and clock gates of counters, and stops otherwise.
- It adds 16 cells: the write decode (four cells), the clear (two), ``counter_clear`` (OR2x4 of the clear and ``rst``) and its inverse (INVx2), and for the ``OKAY`` answers an AND2 and an inverter in front of each of ``s_axi_bresp[1]`` and ``s_axi_rresp[1]``, with the read decode (four cells). The 27 pins move to ``counter_clear`` or its inverse.
- ``place.tcl`` takes the fill out, locks every start cell and legalises the new ones. The nets that gained or lost a pin (50) lose their wires.
- ``hold_wires.py`` makes every other signal net special for the route, with its segments, vias and the router's patches as special shapes, and detaches its own wire. ``route.tcl`` then routes only the 50 nets. ``restore_wires.py`` puts every held net's own wire back, and ``route_check.tcl`` runs the router's DRC engine over the new wires among all the others. A held net in a violation is routed again with the new nets, in the next round or the next attempt.
- ``timing.tcl`` extracts and times the routed database, chooses threshold swaps for setup and delay cells for hold endpoints below the margins (10 ps and 3 ps), and lists pins within 10% of the slew limit. The repair stage makes them, and a second timing pass must find setup, hold and slew met.
- The release's own final stage fills, writes the views and extracts, and the GDS is streamed as for 1.1.

The router first ran in place on the routed database, as ``detailed_route`` after an incremental global route. It took up every net of the block again, ran pin access over the existing wires for 10 minutes, and stopped with ``[ERROR DRT-1231] Pin u_config.tick_entry\[21\]\[3\]$_DFF_P_/SE does not have access point`` on a net that the ECO had not touched. Holding the untouched nets as special wiring gave a route of the 50 nets in about 1.5 minutes. On its first run the router's write-back of access points crashed (``odb::dbITerm::setAccessPoint``, signal 11) over those of the start database, so the held copy clears them first.

Bench
-----

The patched bench keeps the twelve locked runs, as signoff allows no more, and puts the cases of the interface's Counter clear table at the end of ``axi_phase``, ``core_reset``, ``axi_reset``, ``random``, ``rejections`` and ``cases``. The case generator's output for ``case_00`` and ``case_09`` changes with the register, so the model patch carries both, and the copy's bench reads its own case data. All twelve runs pass on the patched RTL in 2.4 s of simulation, and the workload's figures are unchanged. On release 1.1's RTL the six runs that write 0x010 fail (for example ``read of 040: 000000c8 ..., expected 00000000`` in ``axi_phase``), and four faults written into the patched RTL by hand were each caught: the clear left out of ``counter_enable``, no ``aclk_edge``, no ``!axi_reset``, and the clear one edge late. The mutant check's draw put no mutant in the new logic (26 of 30 and 20 of 20 caught, the survivors those of 1.1). Two more draws limited to ``pia`` and ``pia_config``, outside the project's configuration, put five there (three in ``counter_enable``, two in the clear term), and all five were caught. The 50 tests of the patched model pass, and 16 of them fail on 1.1's model.

X21
---

The route left one corner spacing violation on M2 between ``u_config.clear_data`` and the held net ``net11067``, which the router could not clear against a fixed shape. The route stage therefore releases a held net that is in a violation, and routes it again with the new nets in a second round. The second round was clean. Timing found setup +10.8 ps and hold +4.0 ps, as on R22, and nothing to repair. The first route had given the clear's driver an AND3x1 across about 130 um to the counters, with 349.3 ps of slew on ``eco_clear_counter_clear/A``, so the clear is driven by an AND3x4.

Sign-off of X21 (``make signoff-one`` with the ECO's settings) gave 27 classes passed and four failed:

- ``frozen`` failed on its exception ``eco_*``, which matched no change. Added cells break none of the kept items, so the configuration lists no exception.
- ``routing`` failed on one corner spacing on M3 at (34.011, 22.350) um between ``_007920_`` (a new load of ``w_data[0]``) and the held net ``_039037_``. The held shapes had left out the router's patches, and one of them sits there. ``hold_wires.py`` now reads the patches from the wire's opcodes, since the decoder's patch call cannot be used from Python. On 3,000 nets of the final database each of the 5,655 patches so read touches its own net's shapes.
- ``rebuilt`` failed because 1.2 has no committed views yet, and ``record`` because ``runs/signoff.csv`` has no row of the ECO's configuration. Both are expected before the deciding run.
- The scan flush found no chain list in the ECO's folder, because ``signoff-one`` did not name it as an input. It now does.

The other figures of X21 against release 1.1 (R21, repeated by R22):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (R21)
     - X21
   * - Cells added, removed, resized, moved
     - 
     - 16, 0, 0, 0
   * - Nets rerouted
     - 
     - 51
   * - Setup at SS / TT / FF, ``func``
     - +27.4 / +205.5 / +292.2 ps
     - +27.1 / +206.4 / +292.1 ps
   * - Hold at FF / SS / TT
     - +4.0 / +4.8 / +5.9 ps
     - +4.0 / +4.8 / +6.1 ps
   * - Clock skew at SS
     - 59.8 ps
     - 60.2 ps
   * - Register clock arrivals at SS (own clock report)
     - 499.2 to 566.3 ps
     - 499.2 to 566.8 ps
   * - Power at the workload
     - 33.71 mW
     - 33.72 mW
   * - IR drop
     - 2.29%
     - 2.29%
   * - SLVT share
     - 11.6%
     - 11.6%

``equiv`` against the synthesis of the patched RTL, ``rtl`` against the patched RTL, the bench on the patched RTL and both netlists (gate level from three random starts and all ones), coverage, mutants, ``slack``, ``electrical``, ``clocks``, DRC, LVS and IR all passed. The four-state reset check passed on the patched RTL and the ECO's netlist, and the SLVT share and GDS layer checks passed.

The latest register clock moved by 0.5 ps (``u_config.w_data[2]``), and with it the skew, although the ECO touched no clock net. The new wires near that clock's leaf change its coupling in the extraction.

X22
---

X22 ran the scripts with the three fixes of X21 (the clear's AND3x4, the patches among the held shapes, the chain list as an input of ``signoff-one``). The route released ``net11067`` again, and timing found setup +10.8 ps, hold +4.0 ps and the worst slew 312.7 ps on ``_108442_/A1`` (1.1's pin), so nothing was repaired. Sign-off with every own check gave 28 classes passed and three failed: ``rebuilt`` and ``record`` as expected, and ``routing`` with the same corner spacing as X21::

    FAIL  routing      6 of 7 items passed, 1223 s
            fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _007920_ and _039037_ at 34.011 22.350 um

The patch was not the cause. ``_039037_`` has an M3 segment and a VIA23 at (33.993, 22.365) um, and the new wire of ``_007920_`` a VIA34 at (34.029, 22.332) um, whose M3 enclosures meet corner to corner 2 nm apart in y. The router had reported the route clean, because it held ``_039037_`` as special wiring, and it did not judge that corner against it. The scan flush passed through the eight chains (1,803 to 1,804 flops, 0 misses), as did the four-state reset on the patched RTL and the ECO's netlist, the SLVT share (11.6%), the GDS layers and the clock report.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (R21)
     - X22
   * - Setup at SS / TT / FF, ``func``
     - +27.4 / +205.5 / +292.2 ps
     - +27.1 / +207.4 / +292.1 ps
   * - Hold at FF / SS / TT
     - +4.0 / +4.8 / +5.9 ps
     - +4.0 / +4.8 / +6.4 ps
   * - Worst signal slew and capacitance at FF
     - 310.5 ps, 12.18 fF
     - 310.5 ps, 12.18 fF
   * - Clock skew at SS, port skew
     - 59.8 ps, 36.6 ps
     - 60.3 ps, 37.1 ps
   * - Power, IR drop
     - 33.71 mW, 2.29%
     - 33.72 mW, 2.29%

X23
---

``route_check.tcl`` now runs ``drt::check_drc`` over the area of the new wires, 5 um beyond their pins, once every held net has its wire back. A violation that involves a routed net releases the other nets in it, and the stage starts again from the placed database with them among the nets to route, up to three attempts. On X22's route it found exactly the violation above and released ``_039037_``.

On X23 the first attempt routed the new nets clean after releasing ``net11067`` again, and the check found the violation of X22 and released ``_039037_``. The second attempt started again from the placed database with both released, routed 52 nets clean in one round, and the check found nothing::

    route_check: 1 violations on routed nets, 1 neighbours released: _039037_
    hold_wires: 91538 nets held as special with 138657 patches, 52 nets left to route
    route: clean after round 1
    restore_wires: 91538 held nets have their own wires again, 2 released nets were routed again
    route_check: 0 violations on routed nets, 0 neighbours released:

Timing again found setup +10.8 ps, hold +4.0 ps and nothing to repair. A partial sign-off of X23 (``--only routing,frozen,slack,electrical,equiv,placement,lvs``) passed all seven classes: ``routing`` 7 of 7, ``frozen`` with 16 cells added, none removed, resized or moved, and 52 nets rerouted, setup +27.1 / +205.8 / +291.8 ps at SS / TT / FF and hold +4.0 / +7.6 / +6.0 ps at FF / SS / TT. The other classes and the own checks were not run on X23, and rest on X22, whose cells, timing repairs (none) and nets are those of X23 but for the two released neighbours.

The hand-off of X23 (``make handoff-one`` with the ECO's settings) passed: the abstract matches the block and every pin has access, the three timing models are complete and within 10 ps of the netlist in the wrapper at every corner, the pins of the abstract, the DEF and the GDS agree (0 failures), and ``scan_en`` must switch at least 221 ps before a ``clk`` edge and 335 ps after the one before, as on 1.1.

Open after the trials
---------------------

- The timing stage's final gate (setup, hold and slew met) was first tried on two bad databases, with the driver of the worst slew net (``place4931``, ``BUFx10`` SLVT) swapped to its LVT twin (315.2 ps, still under 320 ps) and to a ``BUFx2``, whose arc the swap lost. Neither failed it. It was then run as the repair stage runs it (``STAGE`` set, ``REQUIRE_MET=1``, 4 threads) on X23's repaired database against three bad constraints, and failed on each:

  .. list-table::
     :header-rows: 1

     * - Input
       - Setup (ps)
       - Hold (ps)
       - Pins over the slew limit
       - Gate
     * - ``constraints/pia_func.sdc``, limit 320 ps
       - +10.8
       - +4.0
       - 0 (worst 312.7 ps)
       - passed
     * - hold uncertainty 20 ps instead of 8
       - +10.8
       - -8.0
       - 0
       - failed
     * - setup uncertainty 75 ps instead of 35
       - -29.2
       - +4.0
       - 0
       - failed
     * - slew limit 300 ps instead of 320
       - +10.8
       - +4.0
       - 18
       - failed

  Each failure ended the stage with ``timing: probe leaves setup at ... ps, hold at ... ps and ... pins over the slew limit``. The stage times with ``scan_en`` free, as the flow's own repairs do, and its figures on the good input are those that the repair stage found on X21 to X23.
- The splice's own check did fail once, on its first run: the reset gate of ``counter_enable`` also drove a leaf clock gate of the counters, which led to treating the ten leaf gates as part of the change.
- Skew at SS is 60.3 ps on X22 against 59.8 ps on 1.1. The release run R24, whose ECO equals X23, gives 59.8 ps.
