Integration notes
=================

``pia`` is a flat hard block in ASAP7 on the seven-layer stack (M1 to M7), placed eight times on the chip, once per matching partition. These notes give the chip team what it needs to place, connect, time, test and power it. The ports, formats and registers are in the Inhassoro-PIA interface document and the design behind them in the Inhassoro-PIA specification. All figures below are of release 1.3's run R26, built with the flow at commit 38d6ecc, whose views are committed in 9112dae. Those of the timing models, the pins and ``scan_en`` come from the hand-off reports of ``make handoff`` on its final database, those of the layout and the clock tree from its flow reports, and the sign-off figures from R26's sign-off run.

Release 1.3
-----------

Release 1.3 is the next base layout. Its function is exactly release 1.2's, with the counter clear (``COUNTER_CONTROL`` at 0x010) now in the RTL, and its outline, pins, pin order and floorplan are 1.1's and 1.2's. The layout is rebuilt by the same flow, with two changes for the chip team:

- Spare cells stand in 31 islands over the standard-cell area (Spare cells below), so that the next functional change can be made in metal alone once the block is on masks.
- The worst signal slew is 241.2 ps at FF against the Liberty's 320 ps, where 1.1 and 1.2 had 310.5 ps, because the placer's buffer nets of many loads are split by location before repair.

The timing models change with the new layout. Every arc that moved by more than 10 ps against 1.2's is put down to its cause, by port group, under Timing models. The figures below are of R27, the build that was signed off.

Release 1.2 added the counter clear by an ECO of 16 cells on 1.1's routed database and changed nothing else at the ports. In its timing models the clock-to-output of ``s_axi_rvalid``, ``s_axi_bvalid``, ``scan_out[7]`` and ``scan_out[4]`` was up to 20.3 ps later at SS than 1.1's. That move is in the data path alone. The ECO wired an input of ``eco_clear_read_hit`` and of ``eco_clear_write_hit`` to the output nets of the ``s_axi_rvalid`` and ``s_axi_bvalid`` registers, 5 to 8 um away, which raised those nets from 3.02 to 5.64 fF and from 3.65 to 5.12 fF, mostly in new wire. The registers' clock-to-output then grew by 13.4 to 14.9 ps and 7.1 to 8.5 ps at SS, and the slower slew added 2.4 to 4.3 ps in the next stage. ``scan_out[7]`` and ``scan_out[4]`` are driven from the same two registers, and the clock arrival at them moved by 0.1 ps (``make trace-arcs`` on R24's two databases).

Outline and pins
----------------

The block is a 1.5:1 rectangle with its origin at the lower left corner. The core was fixed at RTL freeze from a 52% starting utilisation.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
   * - Die (abstract ``SIZE``)
     - 216.378
     - 146.070
   * - Core, 2.16 um inside every die edge
     - 212.058
     - 141.750

Every signal pin is a 0.024 x 0.200 um rectangle on the die edge, 0.200 um deep into the block. Pins on the west and east edges are on M4, those on the north and south edges on M5. Along each edge the ports come in this order, from the lower or left end:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Pitch (um)
     - Order
   * - West
     - M4
     - 196
     - y 2.508 to 143.532
     - 0.720 to 0.768
     - ``rsp_data[127:0]`` (bit 127 lowest), ``rsp_valid``, ``rsp_ready``, ``cmd_data[63:0]`` (bit 63 lowest), ``cmd_valid``, ``cmd_ready``
   * - East
     - M4
     - 258
     - y 2.412 to 143.628
     - 0.528 to 0.576
     - ``fill_data[255:128]`` (bit 255 lowest), ``fill_valid``, ``fill_ready``, ``fill_data[127:0]`` (bit 127 lowest)
   * - South
     - M5
     - 114
     - x 2.604 to 107.724
     - 0.912 to 0.960
     - ``s_axi_aclken``, ``s_axi_aresetn``, then per channel valid, ready and the fields with bit 0 leftmost: ``aw`` (``awaddr``, ``awprot``), ``w`` (``wdata``, ``wstrb``), ``b`` (``bresp``), ``ar`` (``araddr``, ``arprot``), ``r`` (``rdata``, ``rresp``)
   * - North
     - M5
     - 19
     - x 88.188 to 124.188
     - 1.968 to 2.016
     - ``scan_in[7:0]`` (bit 7 leftmost), ``scan_en``, ``rst_n``, ``clk`` at x 108.204, ``scan_out[7:0]`` (bit 0 leftmost)

VDD and VSS are 20 vertical M7 straps each over the full core height, 0.544 um wide at a 10.8 um pitch. The abstract obstructs every layer from M1 to M7 over the whole outline, because the block routes on all of them and its extraction assumes no chip wiring inside it. The chip must therefore reach each pin from outside the outline. It cannot route over the block, since this stack ends at M7. M8, M9 and their vias do not exist in the block's technology files.

Clocking
--------

``clk`` is the only clock pin. The AXI clock ``aclk`` is made inside the block by a latch-based clock gate on ``clk``, enabled by a phase register that samples ``s_axi_aclken`` on every ``clk`` edge. The chip therefore supplies the phase of its AXI clock, not a second clock, and the block's AXI side runs on the same edges as the chip's AXI master. ``aclk`` has a 2.352 ns period and rises on every second rising edge of ``clk`` (edges 1, 2 and 5 of ``clk`` in SDC terms).

The chip drives ``s_axi_aclken`` high in the ``clk`` cycle that ends one edge before each AXI clock edge of the chip, and low in the other cycles. With the chip's AXI clock rising at E2 and E4:

.. list-table::
   :header-rows: 1

   * - ``clk`` edge
     - E0
     - E1
     - E2
     - E3
     - E4
     - E5
   * - ``s_axi_aclken`` in the cycle ending at this edge
     - 0
     - 1
     - 0
     - 1
     - 0
     - 1
   * - Phase register after the edge
     - 0
     - 1
     - 0
     - 1
     - 0
     - 1
   * - ``aclk`` rises
     - no
     - no
     - yes
     - no
     - yes
     - no
   * - AXI inputs sampled and AXI outputs changed
     - no
     - no
     - yes
     - no
     - yes
     - no

If the chip drives ``s_axi_aclken`` one cycle early, the AXI clock of the block is one core cycle off that of the chip, and each AXI path loses a core cycle. While ``s_axi_aclken`` is held low the AXI side is stopped. Neither reset acts on the phase register or on the AXI clock gate.

Port budgets count from the mean clock arrival at the block's port registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, each way
   * - ``cmd_*``, ``rsp_*``, ``s_axi_aclken``, ``scan_in``, ``scan_out`` (mission mode)
     - ``clk``, 1.176 ns
     - 530 ps
   * - ``fill_*``
     - ``clk``, 1.176 ns
     - 590 ps
   * - AXI4-Lite ports and ``s_axi_aresetn``
     - ``aclk``, 2.352 ns
     - 940 ps
   * - ``scan_in``, ``scan_out`` in ``shift``
     - ``clk``, 10 ns
     - 5,000 ps

Resets
------

Both resets act synchronously inside the block, and either can be applied alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - At the pin
     - Minimum low time
     - Clears
     - Keeps
   * - ``rst_n``
     - asynchronous, through a two-stage synchroniser on ``clk``
     - 8 ``clk`` cycles
     - open auctions, ladder occupancy, free list, insert and sweep pipelines, fill output, counters, sequence numbers
     - configuration registers, AXI channel state, ladder and store SRAM contents
   * - ``s_axi_aresetn``
     - synchronous to ``aclk``, registered at the pin
     - 4 AXI clock cycles with ``s_axi_aclken`` running
     - AXI channel state, configuration registers (to their reset values)
     - open auctions, ladder, store, counters

The core reset takes effect within three ``clk`` edges after ``rst_n`` falls, and ``cmd_ready`` and ``rsp_ready`` rise within 4 cycles after it rises. ``rst_n`` is timed in the block only as a bound of one ``clk`` period to the synchroniser's first stage, with no hold check. When the AXI side may start after its reset is given in the interface document (Resets). A transfer in progress on a link when its domain's reset arrives is dropped.

Scan
----

Full scan runs in eight chains from ``scan_in[i]`` to ``scan_out[i]``, shifted on ``clk`` with ``scan_en`` high, at up to 100 MHz (the ``shift`` mode). ``scan_en`` also drives the test enable of all clock gates. All registers therefore shift on ``clk``, and no lockup latch is needed.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops per chain
     - A bit at ``scan_in`` leaves ``scan_out``
   * - 0 to 4
     - 1,803
     - 1,803 shifts later, inverted
   * - 5 to 7
     - 1,804
     - 1,804 shifts later, unchanged

The scan flop (``SDFH``) has only an inverted output, and each chain therefore inverts once per flop. A flop holds the bit shifted in inverted once for every flop ahead of it in the chain, and patterns must be written for that. ``scan_chains.txt`` lists the flops of each chain by position, as stitched in the scan-inserted netlist ``4_scan.v``.

``scan_en`` is a constant in both timing modes of the block, low in ``func`` and high in ``shift``, so it has no arc in the timing models and the block's sign-off does not time its switching. ``make handoff`` times its switching on the final database with the ``shift`` constraints and their derates (``scan_enable_timing.txt``), as an input that changes at the ``clk`` edge at the pin and reaches 15,348 pins (the 14,427 scan flops and the 921 clock gates). On R27, at SS, the latest of them needs ``scan_en`` 268 ps before a ``clk`` edge at the pin (the clock gate of ``u_free_blocks.g_tail_auction[2]``), and the flops hold the old value until 353 ps after it (``u_sweep.initiator_table[15][8]``). FF needs 183 and 206 ps. The tester must therefore change ``scan_en`` at least 0.3 ns before a ``clk`` edge and no earlier than 0.4 ns after the one before, which the middle of a 10 ns shift period meets. In capture the tester must hold ``s_axi_aclken`` low, because two AXI clock pulses on adjacent core edges would capture 2.352 ns paths in 1.176 ns. The AXI registers therefore get stuck-at test only.

Power
-----

The block is fed on its M7 straps at bump positions that stand in for the chip's bumps. Each rail has a staggered array of about 40 um pitch, with a bump added at the centre of each group of like SRAMs (north or south) that has no array bump within 10 um, and one more bump of each rail over the centre of every SRAM. Each bump is modelled as a 16 um square pad that joins every M7 strap of its rail underneath it, each strap at three points 6 um apart along the pad. This gives 33 VDD and 32 VSS bumps and 108 feed points per rail, listed as ``[power] sources`` in the sign-off configuration and written by ``make bump-points`` from the power grid. The chip's bump map must feed the block at these positions (x, y in um from the block's origin):

.. list-table::
   :header-rows: 1

   * - Bumps
     - Rail
     - y
     - x
   * - Array
     - VDD
     - 22.16 and 102.16
     - 16.6, 49.0, 92.2, 135.4, 167.8, 211.0
   * - Array
     - VDD
     - 62.16 and 142.16
     - 27.4, 70.6, 113.8, 157.0, 189.4
   * - Array
     - VSS
     - 22.16 and 102.16
     - 37.56, 69.96, 113.16, 156.36, 188.76
   * - Array
     - VSS
     - 62.16 and 142.16
     - 48.36, 91.56, 134.76, 167.16, 210.36
   * - SRAM groups
     - VDD
     - 
     - (49.0, 127.104), (146.2, 23.16), (146.2, 122.904)
   * - SRAM groups
     - VSS
     - 
     - (48.36, 18.96), (48.36, 127.104), (145.56, 23.16), (145.56, 122.904)
   * - Each SRAM
     - VDD and VSS
     - 
     - ladder banks (42.358, 127.104), (62.770, 127.104), (42.358, 18.960), (62.770, 18.960), store banks (116.522, 122.904), (167.390, 122.904), (116.522, 23.160), (167.390, 23.160)

In this model the VDD and VSS bumps of each SRAM share its centre. The chip's bump map must put one bump of each rail over each SRAM, as near its centre as the bump pitch allows, and the block's drop must then be analysed again with the real positions. ``make signoff`` stops if the sign-off configuration lists other feed points than the power grid gives.

.. list-table::
   :header-rows: 1

   * - Figure (R27, TT, workload)
     - Value
   * - Static IR drop, worst rail
     - 15.9 mV, 2.27% on VDD (the block's share of the limit is 3% per rail)
   * - Power over the 5,860 ns load window
     - 33.65 mW
   * - of which SRAMs (3 mW each, set in sign-off)
     - 24.08 mW
   * - of which clock, sequential, combinational, leakage
     - 4.69, 2.03, 2.85, 0.24 mW
   * - Standard-cell power, load window
     - 9.471 mW
   * - Standard-cell power, idle window
     - 1.335 mW (14.1% of load, limit 15%), of which 0.9 uW in the spare and tie cells

In a hierarchy the static drops of the levels add, so the chip's grid and package take their share of the chip's limit on top of the block's 3%.

Timing models
-------------

Each corner has a late model for setup and an early model for hold, both written from the final database and its parasitics in an OpenROAD session with only that corner loaded. The chip reads them as a pair:

.. code-block:: tcl

   read_liberty -corner slow -max pia_slow.lib
   read_liberty -corner slow -min pia_slow_early.lib

The two files differ only in their clock-to-output tables. Every arc is against the ``clk`` pin and includes the block's clock tree, so the chip times ``clk`` to the pin like any other clock pin. The models were written with 60 ps of slew at ``clk`` (the block's clock slew target) and with no derate.

- Clock-to-output tables were timed again on the flat design at every load point of their axis (2.88 to 184.32 fF), with the late arrival in the late model and the early arrival in the early one. The early model is set 1 ps before the block's earliest path, which covers the table interpolation (0.5 ps at most at 5 fF). On R26, late and early differ by 8 to 14 ps at FF and 15 to 28 ps at SS, which a late table alone would have added to every hold slack at the chip.
- Setup and hold are scalars, from the worst path behind each input. Each input was characterised with the slew that a ``BUFx4_ASAP7_75t_L`` gives on its net. The models count no driver delay, and the chip counts the delay of its driver once, into the pin capacitance.
- Pin capacitance is the whole capacitance of the block's net on that pin, which the chip's driver sees lumped. This makes the driver delay slightly too long, pessimistic for setup and optimistic for hold by the same amount. Port hold repair now puts a buffer at most inputs. On R26 the models' input hold is at most 0.7 ps below the netlist's at SS, on ``s_axi_araddr[3]``.
- Inputs with no load (83 unused bits of ``cmd_data`` and ``rsp_data``, and 19 AXI address, protection, data and strobe bits that the register map ignores) have no arc.
- The models carry no derate and no power figures.
- The SRAMs have a typical view only, and the block's sign-off times them with 10% derates either way. Their share of each path in the models is therefore an estimate at SS and FF.

Figures of the block at the wrapper loads (5 fF on each output), without derate, are given below.

.. list-table::
   :header-rows: 1

   * - Figure (R27 database, netlist in the wrapper)
     - FF (ps)
     - SS (ps)
   * - Early clock-to-output, over all outputs
     - 344.6 to 451.9
     - 587.1 to 753.2
   * - Late clock-to-output, over all outputs
     - 356.7 to 468.7
     - 613.4 to 786.7
   * - Largest setup before the ``clk`` edge at the pin (``rsp_valid``)
     - -5.2
     - +25.4
   * - Largest hold after the ``clk`` edge at the pin, ``scan_in`` aside
     - 210.8 (``fill_ready``)
     - 340.6 (``rsp_data[125]``)

The hold figures are large because they count the block's clock tree and the 30 ps margin of the port hold repair. The early and late clock-to-output of every output at FF and SS are listed in the model check's report, ``handoff_models.txt``.

Against release 1.2
~~~~~~~~~~~~~~~~~~~

``make compare-models`` sets the six models against 1.2's (read from fe8c687), every entry of every table. Of 7,848 arcs, 1,790 on 335 pins moved by more than 10 ps at some corner (R27's views), because the layout is new: the placement, the tree, the scan stitch and the routing are all rebuilt. The largest move is -128.4 ps, on ``scan_out[4]`` at SS. The clock's own insertion (``max_clock_tree_path``, rising) is 16.4 ps shorter at SS (513.7 against 530.0 ps), 11.9 ps at FF and 13.8 ps at TT.

``make trace-arcs`` then timed the paths behind every moved pin at SS on both final databases (R24's ECO database for 1.2, R27's for 1.3: 1,334 paths of 334 ports, 1,216 of them over 10 ps), and split each change into the clock arrival at the register and the data delay. A path is put down to a new register where its launching or capturing register changed, and otherwise to whichever part moved more. The FF and TT arcs of the same pins follow the same paths.

.. list-table::
   :header-rows: 1

   * - Ports
     - Paths over 10 ps
     - Change at SS (ps)
     - New register
     - Clock
     - Data
   * - ``cmd_data``
     - 183
     - -50.2 to +60.6
     - 0
     - 0
     - 183
   * - ``cmd_valid``
     - 4
     - -34.2 to -10.7
     - 0
     - 2
     - 2
   * - ``fill_data``
     - 535
     - -72.1 to +61.2
     - 0
     - 197
     - 338
   * - ``fill_ready``
     - 4
     - -30.2 to +16.8
     - 3
     - 1
     - 0
   * - ``fill_valid``
     - 4
     - +18.8 to +20.5
     - 0
     - 0
     - 4
   * - ``rsp_data``
     - 171
     - -56.1 to +59.9
     - 0
     - 10
     - 161
   * - ``rsp_ready``
     - 4
     - -37.2 to -30.2
     - 0
     - 0
     - 4
   * - ``rsp_valid``
     - 4
     - -50.6 to +18.3
     - 1
     - 1
     - 2
   * - ``s_axi_araddr``
     - 36
     - -32.4 to +33.3
     - 0
     - 20
     - 16
   * - ``s_axi_aresetn``
     - 4
     - -17.0 to +18.5
     - 0
     - 0
     - 4
   * - ``s_axi_arready``
     - 4
     - +24.0 to +24.7
     - 0
     - 4
     - 0
   * - ``s_axi_arvalid``
     - 2
     - -13.7 to -11.7
     - 1
     - 0
     - 1
   * - ``s_axi_awaddr``
     - 23
     - -17.0 to +19.3
     - 0
     - 0
     - 23
   * - ``s_axi_awready``
     - 4
     - +15.3 to +15.8
     - 0
     - 4
     - 0
   * - ``s_axi_awvalid``
     - 4
     - -11.0 to +36.9
     - 3
     - 0
     - 1
   * - ``s_axi_bready``
     - 4
     - -16.4 to +16.6
     - 0
     - 0
     - 4
   * - ``s_axi_bresp``
     - 4
     - -33.0 to -25.9
     - 0
     - 0
     - 4
   * - ``s_axi_rdata``
     - 97
     - -39.6 to +63.4
     - 0
     - 46
     - 51
   * - ``s_axi_rready``
     - 4
     - -20.6 to +20.9
     - 0
     - 0
     - 4
   * - ``s_axi_rresp``
     - 4
     - +10.9 to +12.1
     - 0
     - 4
     - 0
   * - ``s_axi_wdata``
     - 45
     - -21.6 to +22.3
     - 0
     - 17
     - 28
   * - ``s_axi_wready``
     - 1
     - +10.0 to +10.0
     - 0
     - 1
     - 0
   * - ``s_axi_wstrb``
     - 12
     - -20.1 to +18.9
     - 0
     - 8
     - 4
   * - ``s_axi_wvalid``
     - 3
     - -12.2 to +51.6
     - 2
     - 0
     - 1
   * - ``scan_in``
     - 30
     - -76.2 to +75.3
     - 30
     - 0
     - 0
   * - ``scan_out``
     - 26
     - -128.4 to +16.0
     - 16
     - 4
     - 6

Most moves are in the data path, from the new placement of the port registers and the new buffers and wires to the pins. The clock part moves by up to 61.7 ps, on the registers that capture ``cmd_valid`` and ``rsp_valid``, because each port register now sits on another branch of the rebuilt tree. The scan ports move most, and their chains now begin and end on other flops, since the stitch follows the new placement (``scan_out[4]`` was launched by ``u_config.s_axi_bvalid`` on ``aclk`` and is now launched by ``g_lane[0].u_lane.stage_valid[0]`` on ``clk``). ``trace_compare_slow.txt`` in the build's reports lists every path with its old and new register and the cells whose delay moved.

Model check
-----------

``make handoff`` times a wrapper that places ``pia`` once (``u_pia``) on the final netlist with its SPEF, and again on each corner's pair of models. Both runs use the same constraints at the wrapper ports, with 60 ps of slew at ``clk``, a ``BUFx4_ASAP7_75t_L`` driving each of the other inputs, 5 fF on each output, ``scan_en`` low and no derate. For each port and corner the check compares the setup and hold figure of each input, the early and late clock-to-output of each output, and the AXI slacks of the next section. It fails and names the port when a figure is more than 10 ps off the netlist, when a figure exists in one run only, or when an early clock-to-output is later than the netlist's earliest path.

The 10 ps tolerance covers the gaps that the models have by construction:

- The lumped input capacitance. A ``BUFx4_ASAP7_75t_L`` gains about 1.4 ps per fF of load at SS (0.7 at FF). On R07's ``rsp_valid``, whose net carried 13.5 fF, resistive shielding in the netlist kept 5 to 7 fF of it from the driver, more at FF where the driver is stronger. This gave 7.0 ps at SS and 4.7 ps at FF, the largest gap of this kind seen so far.
- The table interpolation, 0.5 ps at most at 5 fF.
- The early model's 1 ps.

Together these come to 8.5 ps, rounded up to 10 ps. On R07's database a model of another corner was at least 76 ps off on every clock-to-output and 27 ps on every hold figure, and a lost arc leaves a figure in one run only, so the check still catches both.

.. list-table::
   :header-rows: 1

   * - Model minus netlist, R27 database (ps)
     - FF
     - TT
     - SS
   * - Input setup
     - 0.0 to +0.2
     - 0.0 to +0.3
     - 0.0 to +0.3
   * - Input hold
     - -0.5 to -0.1
     - -0.6 to -0.2
     - -0.8 to -0.3
   * - Late clock-to-output
     - -0.2 to +0.2
     - -0.1 to +0.3
     - 0.0 to +0.5
   * - Early clock-to-output
     - -1.2 to -0.8
     - -1.1 to -0.7
     - -1.0 to -0.5
   * - AXI setup slack
     - -4.2 to +0.2
     - -5.7 to +0.1
     - -8.1 to 0.0
   * - AXI hold slack
     - -3.9 to -0.9
     - -5.2 to -0.8
     - -7.4 to -0.5

The block's SPEF is read into the wrapper through a copy with its nets and instances renamed into ``u_pia``. With ``read_spef -path u_pia``, OpenSTA leaves every net that crosses the instance boundary without parasitics, because the driver or a load of such a net sits in the wrapper, and the clock net alone then loses 13 ps at FF.

AXI ports at the chip
---------------------

The models time the AXI ports against ``clk``, but inside the block these ports are registered on ``aclk``, which has two ``clk`` periods. The chip sets ``pia_instances`` to the names of its eight instances and then sources ``pia_chip_axi.sdc``. For each instance this sets a multicycle of 2 for setup and 1 for hold, at the capturing end for the AXI inputs and at the launching end for the AXI outputs, so that every AXI path has 2.352 ns for setup and its hold check on the launching edge. OpenSTA warns that the 19 unconnected AXI inputs are not valid endpoints, since they have no arc. The file is for the models only. With the netlist, the constraints of the block define ``aclk``, which already times these paths.

The wrapper tests the file on the chip's side of each AXI port. The chip's AXI clock is a 2.352 ns clock with the edges of ``aclk``, and the block's budget of 940 ps each way is moved from the block's reference register to the ``clk`` pin by that register's clock arrival (474 ps early and 495 ps late at SS on R26). The AXI setup and hold slacks with the models then match those of the netlist on the ``aclk`` budget of the block, within the figures in the table above.

Chip constraints and derates
----------------------------

- The block's registers and SRAMs see ``clk`` 489.6 to 549.0 ps after its pin at SS (R27 clock report). At FF they see it 293.1 to 328.9 ps after the pin (R27 clock report). The chip clock tree must balance them with the chip registers, for instance by giving each ``pia`` clock pin that insertion delay in clock tree synthesis. The models already hold the latency, so timing needs nothing more.
- The chip's clock tree must deliver ``clk`` with a slew near the one the models were written with, because they do not scale their arcs with the clock slew.
- The chip applies derates of 5% early and late to the ``pia`` instances, as the block's sign-off does on all cells and nets, because the models carry none.
- Hold at the chip is timed with the early models and setup with the late ones, at every corner.
- ``rst_n`` has a setup arc that already counts the block's clock latency, and no hold arc. The chip bounds its reset path to one ``clk`` period and sets no hold check on it, as the block does.
- The models are of ``func`` only, where ``scan_en`` is low and has no arc. For ``shift`` the standalone ``pia_shift.sdc`` gives the constraints of the block.

Parasitics
----------

``9_final.spef`` is OpenROAD's extraction of the final database with the kit's extraction rules, trimmed to M7. ASAP7 has one set of RC rules, so sign-off, which extracts the layout again itself, times slow, fast and typical on that one extraction instead of on maximum and minimum RC corners. Sign-off therefore also uses one extraction for all corners, and the models of all three corners were written from ``9_final.spef``. The sign-off extraction has not been compared with ``9_final.spef``.

Hand-off views
--------------

``make handoff`` writes these into ``build/pia/handoff/`` with an md5 manifest:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Routed database and GDS
     - ``9_final.odb``, ``9_final.gds``
   * - Final netlist and scan-inserted netlist, with its chain list
     - ``9_final.v``, ``4_scan.v``, ``scan_chains.txt``
   * - Abstract with the pin order of the block
     - ``pia.lef``
   * - Timing models at SS, FF and TT, late and early
     - ``pia_slow.lib``, ``pia_fast.lib``, ``pia_typical.lib``, ``pia_slow_early.lib``, ``pia_fast_early.lib``, ``pia_typical_early.lib``
   * - Parasitics
     - ``9_final.spef``
   * - Constraints of each mode, written out by OpenSTA
     - ``pia_func.sdc``, ``pia_shift.sdc``
   * - Chip-level AXI constraints for the models
     - ``pia_chip_axi.sdc``

The abstract and the six timing models of the release are also committed in ``views/``, each marked in its first line as generated and naming its generator. ``make views`` copies them there from a build, and sign-off's ``rebuilt`` check fails unless they equal the ones just built.

``make handoff`` also writes ``scan_enable_timing.txt`` (see Scan). Before the manifest is written, three checks must pass:

- The pins of the abstract are compared with the routed database and the GDS. All three must have the same pin names, layers, shapes and order along each edge, and the supply straps on M7. Each signal pin must lie on one die edge only, with its shape inside the die.
- The abstract gets pin access in a separate harness, and each model has the ports of the block, an arc for every input with a path and for every output, and clock-to-output that grows from FF to SS.
- The wrapper comparison above.

Spare cells
-----------

The standard-cell area holds 868 spare cells and 93 tie cells in 31 islands, so that a functional change after tape-out can be made in the metal and via layers alone. Islands sit on a 7 by 5 grid of 30.3 by 28.4 um over the core. Where a grid point falls on a macro, its halo, a channel or within 8 um of the core edge, the island moves to the nearest clear place in its grid cell. Four grid cells have no clear place and no island (``x1y0`` and ``x1y4`` in the ladder channels, ``x5y0`` and ``x5y4`` beside store banks 1 and 3). Every point of the standard-cell area lies within 26.8 um of an island centre. ``spares.txt`` in the build's reports gives every island's origin.

.. list-table::
   :header-rows: 1

   * - Cells of each island (all LVT)
     - Count
   * - ``INVx1``, ``NAND2x1``, ``NOR2x1``
     - 3 each
   * - ``AND2x2``, ``NOR3x1``, ``AND4x1``, ``AO21x1``
     - 2 each
   * - ``OR2x2``, ``NAND3x1``, ``AND3x1``, ``AND5x1``, ``OA21x2``, ``AOI21x1``, ``OAI21x1``, ``AO22x1``, ``XOR2x2``, ``XNOR2x2``, ``BUFx6f``
     - 1 each
   * - ``TIELOx1``, each tying at most 24 inputs
     - 3

A spare is named ``spare_<island>_<function>_<n>`` (for example ``spare_x2y1_and4x1_0``), a tie cell ``spare_<island>_tielo_<k>`` and its net ``spare_<island>_tie_<k>``. Every input of a spare is on one of its island's tie nets, and no output has a net. The spares and tie nets carry ``dont_touch`` in the database, which every repair of the flow respects. They are fixed, with a free site beside each for pin access.

A metal-only change uses them as follows. It clears ``dont_touch`` on the spares and tie nets that it takes, moves each taken input from its tie net to its new net, connects the output, and routes only the nets that changed, while every other wire is kept. Its sign-off configuration then has a ``[frozen]`` table whose start is this release's final database and whose ``keep`` holds ``base_layers`` (the same cells in the same places, fill included), ``ports``, ``pins``, ``pin_order`` and ``outline``, so that only metal and via layers may differ. Release 1.2's ECO (fe8c687) has the incremental route with held wires and the route check that such a change needs. A change that needs a register cannot be made this way, since the islands hold no flop.

Release 1.2's change fits. Its 16 cells (two AND5, four AND4, two NOR3, an AND3, an OR2, two AND2, a NOR2 and three inverters) map onto the two islands nearest the configuration registers, as ``make spare-plan`` gives it on R26's final database. The table of 1.2's cells and what each pin reaches is ``flow/spare_plan_counter_clear.txt``, generated from 1.2's ECO database by ``flow/spare_plan_source.py``. Each length is the Manhattan distance from the spare to the centre of the registers that its pin reaches, or to the other spare on a net between two of the 16 cells.

The 16 cells of spare_plan_counter_clear.txt are placed on free spares of islands x2y1 and x2y0. These are the neighbouring islands nearest the centroid of the 2861 configuration registers, at (72.8, 39.0) um, that can hold the change.

.. list-table:: Islands
   :header-rows: 1

   * - Island
     - Centre (um)
     - Distance (um)
     - Spares taken
   * - x2y1
     - 77.8, 44.5
     - 10.6
     - 10
   * - x2y0
     - 77.8, 16.2
     - 27.8
     - 6

Every length is the Manhattan distance from the spare's centre to the centroid of the registers that a pin reaches, or to the other spare for a net between two ECO cells, which is counted at the input that it drives.

.. list-table:: Spares
   :header-rows: 1

   * - Cell
     - Function
     - Island
     - Spare
     - Pins (um)
     - Length (um)
   * - eco_clear_write_high
     - AND5x1
     - x2y1
     - spare_x2y1_and5x1_0
     - A 96.3, B 95.8, C 96.0, D 89.2, E 87.0
     - 464.3
   * - eco_clear_write_low
     - AND4x1
     - x2y1
     - spare_x2y1_and4x1_0
     - A 84.6, B 33.6, C 36.1, D 32.1
     - 186.4
   * - eco_clear_write_held
     - NOR3x1
     - x2y1
     - spare_x2y1_nor3x1_0
     - A 33.9, B 98.5, C 95.1
     - 227.6
   * - eco_clear_write_hit
     - AND4x1
     - x2y1
     - spare_x2y1_and4x1_1
     - A 0.5, B 0.4, C 1.7, D 84.5
     - 87.1
   * - eco_clear_clear_data
     - NOR3x1
     - x2y0
     - spare_x2y0_nor3x1_0
     - A 54.6, B 58.8, C 54.1
     - 167.4
   * - eco_clear_clear_pulse
     - AND3x1
     - x2y1
     - spare_x2y1_and3x1_0
     - A 0.8, B 30.5, C 92.9
     - 124.2
   * - eco_clear_counter_clear
     - OR2x2
     - x2y1
     - spare_x2y1_or2x2_0
     - A 1.4, B 110.7, Y 69.7
     - 181.8
   * - eco_clear_counter_clear_n
     - INVx1
     - x2y1
     - spare_x2y1_invx1_2
     - A 0.4, Y 70.1
     - 70.5
   * - eco_clear_write_miss
     - INVx1
     - x2y1
     - spare_x2y1_invx1_1
     - A 0.6
     - 0.6
   * - eco_clear_bresp_next
     - AND2x2
     - x2y0
     - spare_x2y0_and2x2_0
     - A 61.1, B 28.9, Y 51.8
     - 141.8
   * - eco_clear_read_high
     - AND5x1
     - x2y0
     - spare_x2y0_and5x1_0
     - A 18.2, B 19.5, C 19.5, D 12.8, E 17.6
     - 87.6
   * - eco_clear_read_low
     - AND4x1
     - x2y0
     - spare_x2y0_and4x1_0
     - A 7.2, B 15.5, C 24.5, D 24.5
     - 71.7
   * - eco_clear_read_held
     - NOR2x1
     - x2y0
     - spare_x2y0_nor2x1_0
     - A 16.4, B 18.1
     - 34.6
   * - eco_clear_read_hit
     - AND4x1
     - x2y0
     - spare_x2y0_and4x1_1
     - A 0.5, B 0.4, C 2.5, D 14.6
     - 18.0
   * - eco_clear_read_miss
     - INVx1
     - x2y1
     - spare_x2y1_invx1_0
     - A 27.9
     - 27.9
   * - eco_clear_rresp_next
     - AND2x2
     - x2y1
     - spare_x2y1_and2x2_1
     - A 39.7, B 0.5, Y 40.4
     - 80.6
   * - Total
     -
     -
     -
     -
     - 1972.0

Stack trimming
--------------

The kit describes nine metal layers. ``flow/trim_stack.py`` writes run-time copies of its files without V7, M8, V8, M9, V9 and the pad layer: the technology LEF, the KLayout layer map and properties, the RC settings, the track file, the extraction rules and the DRC deck, with links to the cell LEFs, GDS and Liberty. ``make platform`` runs it into ``build/platform`` whenever a kit file or the script changes, and every tool of the flow reads that copy. To read the block's views with the same technology, run ``python3 flow/trim_stack.py --kit KIT --out FOLDER``. It writes the copies and an md5 manifest into ``FOLDER``, and fails if a kit file is missing or a cell LEF names a removed layer. A chip that keeps M8 and M9 can read the abstract with the original technology LEF of the kit, because the abstract uses no layer above M7.

Known limits and open items
---------------------------

- Sign-off of release 1.3 (R27) passes with nothing pending, but its release run has not been made. Hold closes with +6.2 ps at FF, on a chain link inside the block, and setup with +20.9 ps at SS.
- SRAM timing rests on a typical-only model with 10% derates, so every SRAM path figure at SS and FF is an estimate.
- The models are of ``func`` only. Their setup and hold do not follow the chip's input slew, and their lumped input capacitance leaves hold slightly optimistic on the heaviest inputs.
- The chip-level AXI constraints were tested in the wrapper only, against a chip AXI clock without latency.
- The bumps over each SRAM share its centre in the power model, so the drop must be checked again with the chip's real bump map.
- ``scan_en`` switching is not in the block's sign-off, only in the report of ``make handoff`` above.
- DRC ran on 66 of the die's 330 windows. LVS traced metal and vias to every pin, as the kit has no LVS deck and the SRAMs are black boxes.
- The worst signal slew after routing is 240.5 ps at FF against the Liberty's 320 ps (R27 sign-off), where the flow keeps 10% before routing. Placement splits every buffer net of more than 64 loads and the tail-count read address nets of more than 32 loads by location before repair (43 nets with 69 driver copies on the placement that R26 and R27 share, listed in ``split_nets.txt``).
- The largest gap between a model and the netlist in the wrapper is 8.1 ps (the AXI setup slack of ``s_axi_araddr[2]`` at SS, R27) against the 10 ps tolerance.
- The clock tree is about 28 ps later at SS than release 1.0's (registers at 489.6 to 549.0 ps on R27 against 460 to 522 ps), the cost of the per-auction clock gates. The ingress unit gate's enable has +110.6 ps of slack at SS (R27), against 1.0's +77.0 ps.
