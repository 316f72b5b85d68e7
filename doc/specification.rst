Inhassoro-PIA specification
===========================

Inhassoro-PIA (``pia``) is the price-improvement auction engine of the options matching ASIC. The chip carries eight of them, one per matching partition of option classes. An engine holds up to 16 open auctions of 32 price ticks each. It takes auction commands and responses from the west, keeps each auction's responses in a price ladder, and on a close sweeps the ladder from the best price outward and sends fill records east to the trade reporter. It is a flat block in ASAP7 on a seven-layer stack (M1 to M7), clocked at 850 MHz, with eight SRAM macros and 82,191 standard cells after synthesis, against an early estimate of about 48,000.

What is seen at the ports, the formats and the allocation rules are given in the Inhassoro-PIA interface document. This document gives the design behind them.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Modes
   * - ``clk``
     - port, north edge
     - 1.176 ns in ``func``, 10 ns in ``shift``
     - ``func``, ``shift``
   * - ``aclk``
     - output of the AXI clock gate ``u_aclk_gate``
     - 2.352 ns, edges 1, 2 and 5 of ``clk``
     - ``func``

``func`` is mission mode and at-speed capture. ``shift`` is scan shift at 100 MHz with ``scan_en`` high. There are no asynchronous clock domains. ``clk`` to ``aclk`` paths are timed as synchronous, one core cycle either way, because ``aclk`` rises only on ``clk`` edges.

``aclk`` is ``clk`` behind a latch-based ICG cell. Its enable is the phase register, which samples ``s_axi_aclken`` on every ``clk`` edge and is not reset. The ICG takes its enable while ``clk`` is low, and ``aclk`` therefore rises on the first ``clk`` edge after the edge that sampled ``s_axi_aclken`` high. Neither reset acts on the phase register or the AXI gate, so the AXI clock keeps its period and phase through both resets. This exempts the AXI gate from the rule below that a gate's enable includes its domain's reset.

In ``shift``, ``scan_en`` drives the test enable of all clock gates, so all registers shift on ``clk`` and no lockup latch is needed. In capture the tester holds ``s_axi_aclken`` low, and the ``aclk`` registers therefore see at most one edge and are not tested at speed.

Resets
------

``rst_n`` passes a two-stage synchroniser (``u_reset_sync``) and then resets the core synchronously. ``s_axi_aresetn`` is registered at the pin on ``aclk`` and resets the AXI side synchronously. ASAP7 scan flops have no asynchronous reset. Registers that need a reset therefore take it synchronously, and each unit clock gate is also enabled by its domain's reset so that registers behind a closed gate still see it. The minimum lengths in the interface document cover the synchroniser, the enable register and one gated edge, with margin. What each reset clears and keeps is listed there.

A core reset alone empties the ladder occupancy, the free list and the pipelines and drops open auctions. The ladder and store SRAMs are not cleared, because the occupancy bits say which entries are valid and the tail counts say which slots are. The configuration survives. An AXI reset alone returns the AXI channels to idle and the configuration registers to their reset values, and open auctions use those values from then on.

Data structures
---------------

.. list-table::
   :header-rows: 1

   * - Structure
     - Held in
     - Size
     - Contents
   * - Ladder
     - four ``fakeregfile_128x64`` banks, bank = tick[1:0], word = {auction, tick[4:2]}
     - 512 entries
     - ``{customer_total[19:0], pro_total[19:0], head[7:0], customer_tail[7:0], pro_tail[7:0]}``
   * - Response store
     - four ``fakeram_256x64`` banks, slot s of every block in bank s
     - 256 blocks of 4
     - ``{void, type, responder[15:0], size[19:0], sequence[15:0], spare[9:0]}``
   * - Occupancy
     - flops in the tracker
     - 16 x 32 x 2
     - customer and professional presence at each tick
   * - Tail counts
     - flops in the free-block manager
     - 16 x 32 x 2 x 2 bits
     - slots used in the tail block of each tick's customer and professional chains, less one
   * - Next pointers and owners
     - flops in the free-block manager
     - 256 x (8 + 4)
     - next block of each block, and the auction that holds it
   * - Free map
     - flops in the free-block manager
     - 256
     - one bit a block
   * - Auction table
     - flops in the sweep sequencer
     - 16 entries
     - open, side, limit tick, class, quantity, initiator

Each tick has one chain. Its customer blocks all come ahead of its professional blocks, so the first customer response of a level is always in the head block. A new customer block is linked in after ``customer_tail`` (or becomes the head), and a new professional block after ``pro_tail`` (or after ``customer_tail``, or becomes the head). All blocks of a chain except its two tails are full. While the occupancy bit of a type is clear, its total is taken as zero and its tail is not used, and ladder entries therefore need no clearing.

Insert pipeline
---------------

One response enters per cycle while no sweep runs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - I0
     - Response accepted into the input register. In the next cycle its late tag is formed. The tag is set when the auction is not open or when a close of the same auction sits in the command input register.
   * - I1
     - Checks (open and not late, tick, size), tick mapping through the class's tick table, space check on the occupancy and tail count of the tick and type, and, when the tail is full or absent, a block taken from the prefetched free block. Occupancy, tail count, free map and owner are written at this edge.
   * - I2
     - Ladder read issued to bank tick[1:0].
   * - I3
     - Entry read back, forwarding mux, 20-bit add of the size to the type's total with its carry-out check, head, tail and next-pointer update, and ladder write.
   * - I4
     - Store slot written.

The loop at I3 is the registered SRAM read data, a forwarding mux that takes the previous insert's write data when its address is the same, and a 20-bit add with its overflow select. It must close in one cycle. Tail counts, occupancy and the free map are all read and written at I1 from flops, so no second lookup sits inside the loop. Space is therefore decided at I1 and a block is taken only when a response needs one.

When the add overflows at I3, the response is rejected (``REJECT_TOTAL``) and the entry's totals are kept, but its slot stays taken and is written as void, with any new block still linked, because later inserts may already have been given the following slot. The sweep skips void slots. A response of the maximum size cannot overflow the first insert of its type at a tick, so an occupancy bit never points at an empty chain.

Sweep
-----

A close is handled in this order, with a fixed latency to the first record when the best level holds a customer response.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - C0
     - Close accepted into the command input register. Its opcode is decoded at the pin, so ``cmd_ready`` is low from the next cycle. The auction's open bit is cleared at the next edge.
   * - C1
     - Tracker finds the best occupied tick of the auction.
   * - C2
     - Ladder read issued.
   * - C3
     - Entry back, taking the I3 write data when the addresses match.
   * - C4
     - Store read of the head block issued.
   * - C5
     - Block back.
   * - C6
     - Customer prefix fill over the four slots, and the beat formed.
   * - C7
     - Beat in the fill output register, so ``fill_valid`` is high in the next cycle.

Inserts stop at I1 from the cycle after the close is registered, and I2 to I4 drain. The last insert that can reach the sweep writes the ladder at the same edge as the C2 read, which the bypass covers, and its store slot lands before the C4 read. Occupancy is set at I1, so the C1 search already sees ticks still in flight.

At a level, the sweep runs up to three passes over the tick's chain, one block a cycle, following the next pointers held in flops:

- Customer pass, from the head to ``customer_tail``. Fills are formed four at a time by a prefix sum of the slot sizes against the remaining quantity ``R``.
- Guarantee, one record when the class enables it and the initiator matches the level. ``floor(R * GUARANTEE / 100)`` is computed in a short pipeline in the sweep.
- Professional pass. When ``R`` is at least the professional total of the level, all professionals fill their sizes in one pass, formed like the customer pass. Otherwise a sizing pass sends all professionals through the lanes with ``Q = R`` and sums the shares, and an allocate pass sends them again, with one residue lot added for each of the first ``Q - sum`` of them in time priority. This happens only at the last level of a sweep, because all earlier levels fill in full.

The sweep then asks the tracker for the next occupied tick outward, or ends. At the end it waits for the lanes to drain, sends the end record, frees all blocks held by the auction in one cycle, clears its 64 occupancy bits, and raises ``cmd_ready`` again at the next edge. At most three responses accepted while ``cmd_ready`` was low are then still ahead of the insert check, in I1, the skid buffer and the input register, and they pass it in the next three cycles, before a close accepted at the first chance stops the inserts. A close of an auction that is not open goes straight to this teardown with no records.

A sweep stalls as a whole when the fill output's skid buffer is full. The stall enable comes from a register, and read data that a stalled stage cannot take is held in flops, because the SRAMs keep read data for one cycle only.

Allocator lanes
---------------

``LANES`` lanes each compute ``floor(size * Q / P)`` plus an optional residue lot, one response per cycle, in a pipeline of a 20 x 20 multiply and a 40 by 20 divide. Slot ``s`` of a block goes to lane ``s mod LANES``, so four lanes take a block a cycle and two lanes take a block every two cycles. Lane results return in issue order and go out as beats with lane ``i``'s record in place ``i``. The lanes' latency does not count toward the close-to-fill latency. ``LANES`` may be 2 or 4, because with slot ``s`` on lane ``s mod LANES`` three lanes take two cycles a block and allocate at 66%. It is set to 2. The first full synthesis gave 97,259 cells with four lanes and 82,648 with two, against the estimate of 48,000, and two lanes come nearest to it. The reasons for the gap are given under Size.

Workload figures
----------------

The sustained workload of the testbench prints three figures, each as a line ``FIGURE NAME N``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Window and formula
     - Limit
   * - ``insert_rate_pct``
     - Responses accepted per cycle x 100, over a stretch of at least 1,000 cycles in which ``rsp_valid`` is held high and no sweep runs
     - at least 100
   * - ``alloc_rate_pct``
     - 448 x 100 / (``LANES`` x (S512 - S64)), the worse of the workload's two rounds, with ``fill_ready`` held high. S512 is the span of the round's pro-rata level of 512 professional responses, and S64 that of a reference level of 64 with the same class, tick, side, limit and size range and a quantity scaled to keep it pro rata. A span runs from the ``clk`` edge that accepts the close to the beat of the level's last professional record, so the sizing pass is counted and the fixed latency of a close drops out
     - at least 100 (missed, 50)
   * - ``close_to_fill_cycles``
     - The largest, over the closes whose best level holds a customer response, of the number of ``clk`` edges from the edge that accepts the close to the first edge at which ``fill_valid`` is sampled high
     - at most 9 (the pipeline above gives 8)

The allocation rate is 50 with two lanes and with four, against the requirement of one response per lane per cycle, and the miss is listed in ``signoff/pending``. Every professional of a pro-rata level passes through the lanes twice, once in the sizing pass and once in the allocate pass. The sizing pass cannot be dropped or overlapped. The first record of the level carries its residue lot, and whether it gets one depends on the shares of every professional of the level. The store delivers one block a cycle, and there is no room outside the eight macros to keep a level's shares between the passes, so the level's blocks must be read twice.

Each response in the pro-rata level of the workload is sized to get at least one lot, and therefore sends a record. ``CONFIG_INFO`` gives the lane count to the testbench.

Counter clear
-------------

``COUNTER_CONTROL`` (0x010) clears the ten event counters without a core reset when bit 0 is written. Release 1.2 added it as an ECO on release 1.1's routed database. From release 1.3 it is part of the configuration slave's RTL, as released in 1.2.

The clear is ``write_perform`` at word 0x004 with bit 0 and its strobe, gated by ``!axi_reset`` and by ``aclk_edge``. ``aclk_edge`` is ``aclken_q``, the free-running register that enables the AXI clock gate, so it is high in the core cycle that ends at an AXI edge. A write is held for the two core edges of its AXI cycle, and the clear therefore takes only the second, which is also the AXI edge that performs the write and raises ``s_axi_bvalid``. No pulse register is needed, so the flop count stays 14,427 and the scan chains keep their 1,803 and 1,804 flops. ``counter_clear``, the core reset OR the clear, replaces the reset in every counter's next state and in ``counter_enable``, so the counters' clock gate opens for a clear on an idle block. A write to 0x010 answers ``OKAY``, and a read returns 0 with ``OKAY``.

The ECO of 1.2 spliced this in at gate level with 16 cells (two AND5, four AND4, two NOR3, an AND3, an OR2, two AND2, a NOR2 and three inverters), for the write decode, the clear, the OR with the reset and the two response bits. That change sets the mix of the spare cells (Floorplan).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Ingress
     - ``pia_ingress``
     - Command and response input registers with skid buffers, close decode at the pin, late tags, sequence numbers, stages I0 and I1
   * - Free-block manager
     - ``pia_free_blocks``
     - Free map with a prefetched free block, owners, next pointers, tail counts, release of an auction's blocks in one cycle
   * - Ladder
     - ``pia_ladder``
     - Stages I2 to I4 with forwarding, and the sweep's entry reads with the I3 bypass
   * - Response store
     - ``pia_store``
     - One slot written per insert, one whole block read per cycle
   * - Best-price tracker
     - ``pia_price_tracker``
     - Occupancy flops, best and next tick by side, clear at teardown
   * - Sweep sequencer
     - ``pia_sweep``
     - Auction table, close handling, level walk, passes, lane issue, records, teardown
   * - Allocator lanes
     - ``pia_lane``
     - Pro-rata share and residue lot, pipelined
   * - Fill output
     - ``pia_fill_out``
     - Output register and skid buffer at the east edge
   * - Configuration
     - ``pia_config``
     - AXI4-Lite slave on ``aclk``, registers, and the event counters on ``clk``
   * - Wrappers
     - ``pia_clock_gate``, ``pia_sync``, ``pia_ladder_ram``, ``pia_store_ram``
     - ICG cell, synchroniser, ladder bank, store bank

The register map, ``CONFIG_INFO`` included, is in the interface document.

Size
----

Synthesis with two lanes gives 82,191 standard cells in 10,575 um2, of which 14,427 are flops and 921 are clock gates, in addition to the eight macros (``synth_cells.txt`` of the trial X11 at 8a0a47e). This replaces the early estimate of 48,000 cells. No logic was added or removed to reach this figure. Release 1.0 gave 80,603 cells with 889 gates (R15 at 2434929). The 32 auction gates of release 1.1 came with 1,588 cells, most of them the write decode of each tail count at its own constant index. The first synthesis (R02) gave 82,648 cells. The present script maps flop arrays before the memory passes and lets registers start at 0 while it optimises, so that every register of the RTL keeps its name and its next state, and it gives 2,045 fewer cells.

The split by unit below is from a second synthesis of the same RTL with the same libraries and the first synthesis's mapping steps, but with the hierarchy kept (``make unit-stat``, report ``unit_stat.txt``, run at 484a7ab). Each row includes the wrappers of the unit and leaves out the macros. It is compared with the first flat synthesis, which used the same steps.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
   * - Ingress
     - 7,901
     - 436
     - 854.1
   * - Free-block manager
     - 31,350
     - 5,474
     - 4,054.8
   * - Ladder
     - 2,474
     - 297
     - 291.4
   * - Response store
     - 39
     - 0
     - 3.9
   * - Best-price tracker
     - 8,728
     - 1,033
     - 1,025.2
   * - Sweep sequencer
     - 9,291
     - 1,682
     - 1,195.8
   * - Allocator lanes (two)
     - 23,652
     - 2,194
     - 2,736.7
   * - Fill output
     - 1,623
     - 515
     - 237.8
   * - Configuration
     - 18,674
     - 2,868
     - 2,167.6
   * - Top level, unit clock gates, reset synchroniser
     - 53
     - 6
     - 8.1
   * - Total, hierarchy kept
     - 103,785
     - 14,505
     - 12,575.4
   * - Total, first flat synthesis (R02)
     - 82,648
     - 14,434
     - 10,647.4

The hierarchical total is 21,137 cells (26%) and 1,928 um2 above the flat one. Almost all of the excess comes from technology mapping, because the same run flattened after the generic steps and before flop and ABC mapping gives 82,673 cells. When the units are mapped one at a time, ABC treats each unit port as a fixed input or output. It can then neither merge nor restructure logic across units, and it sizes and buffers each unit for delay separately. The extra cells are mostly small inverting gates and buffers. Flop counts agree unit by unit to within 41, and 71 in all, because the flat run also removes registers that it can see are unread or redundant across unit ports (24 in the ingress drive ports that nothing reads). The cell column is therefore about a quarter high and is best read as the share of each unit. The flop column holds for the flat netlist.

The early estimate was low mainly because much of the state is held in flops rather than SRAM, and each such array needs write decode and read multiplexers.

- The free-block manager holds the next pointers (256 x 8, 2,048 flops), the owners (256 x 4, 1,024), the tail counts (2,048, two bits per chain type and tick) and the free map (256), which are 5,376 of its 5,474 flops. Reading a next pointer by block and a tail count by auction and tick, and releasing every block of an auction in one cycle across all 256 owners, make it the largest unit.
- The configuration holds the tick tables (128 x 16, 2,048 flops), the class rules (16 x 24, 384) and the event counters (10 x 32, 320).
- The tracker holds the occupancy (16 x 32 x 2, 1,024 flops) and searches a row of it for the best and next tick.
- Each lane forms the 20 x 20 product as two 10 x 20 halves and divides in ten stages of two quotient bits, and each stage registers its remainder, quotient bits, total and 32-bit payload, which gives 1,097 flops and about 11,800 cells a lane.
- The sweep sequencer holds the auction table (16 x 47 bits with the open flag, 752 flops) and the registers of its passes. The ingress and fill output hold the pipeline and skid registers of the command, response and fill links.

Placed cell count
~~~~~~~~~~~~~~~~~

The cell report script gives, for the synthesis statistics, the standard cells, macros, flops, clock gates, SLVT share, cell area and macro area. Given a netlist written from a placed or routed database, it splits the placed standard cells by origin instead, leaving out fill, decap and tap cells and the macros. The parts are told apart by the instance names that the tools give, and a name that fits no part stops the report.

.. list-table::
   :header-rows: 1

   * - Part
     - Instances
   * - Logic
     - Cells from synthesis (numbered ``_N_`` cells, registers, the clock gates of the RTL)
   * - Clock tree
     - ``clkbuf_``, ``clkload`` and ``delaybuf_`` cells of clock tree synthesis, and the ``sram_clock_buffer_``, ``clock_slew_buffer_`` and ``clock_balance_`` cells of the tree stage
   * - Repair buffers
     - Numbered ``place``, ``input``, ``output``, ``wire``, ``load_slew``, ``rebuffer``, ``split``, ``clone`` and similar cells of design and timing repair, and the ``scan_enable_buffer_`` cells of the scan-enable tree
   * - Hold cells
     - Numbered ``hold`` cells of hold repair, and the ``scan_hold_buffer_`` delay cells put on short scan chain links
   * - Tie cells
     - All ``TIEHI`` and ``TIELO`` cells of the logic, most of them placed one per load by tie fanout repair
   * - Spare cells
     - ``spare_`` cells, the spares and their own tie cells

Logic is below the synthesis count, because timing-driven global placement removes synthesised buffers and the buffers that it adds are counted as repair buffers.

Clock gating
------------

At least 90% of flops sit behind a clock gate. Each unit and each lane has a gate high in the tree, near the root, whose enable is decoded from registered state a cycle ahead (a response in the insert pipeline, a command or sweep in progress, lane items in flight, a beat held at the output, or the domain's reset), so that it settles long before the gated edge at the slow corner. Synthesis adds leaf gates for registers with enables. It gates only an enable shared by at least four flops, so the tail counts (two-bit fields written by type) and the occupancy bits (one bit a set) would take every edge of their unit clock. The RTL therefore gives each auction a gate for its 32 tail counts (128 flops) and a gate for its occupancy row (64 flops). These gates hang on ``clk`` beside the unit gates, not below them, so that the gated flops keep the depth of the unit-clock flops they replace. The tree builder clocked them through chains of delay buffers that ran while the block idled (0.31 mW on R19, whose idle power came to 16.3% of load power), so the tree stage moves that delay below the gates (see Clock tree). Below the unit gates they made the tree 59.5 ps later (X17). A gate opens when the unit's enable is high and a response at I1 (``tail_lookup``) is for its auction, or for occupancy also on a clear or the reset. Its enable therefore comes from registers, as an early edge needs, and each flop keeps its own write condition. On R16 those 3,072 flops took 3.1 mW of the 5.05 mW of flop power at the workload, and their leaves most of the free-block manager's 3.2 mW of clock tree. The data registers of each input link sit on a leaf gate enabled by the pin valid and the ready register, so the first transfer after an idle stretch is captured. Only the input valid registers, the phase register, the reset synchroniser and the activity state run ungated.

Clock tree
----------

The tree builder gives each gated net a separate subtree and balances the subtrees only coarsely. In R07 the registers were clocked between 416 and 586 ps at SS. The tree stage therefore balances the built tree against the placement estimate at SS, with all registers on ``clk`` (``aclk`` is left out while the tree is built and balanced). The target is the 99.8th percentile of the register arrivals.

- Buffers for the SRAMs and for far registers hang below a leaf. Each is moved up the tree while its loads are later than the target.
- Delay buffers of the tree builder whose whole subtree is late are removed, from the top down.
- Delay buffers that lead to per-auction gates alone are taken out, from the top down, while each gate below keeps 100 ps of enable setup slack at SS. That slack is read with the registers that launch the enable moved to the target, since they are still early when the buffers are taken out.
- Every subtree that is early is padded at its input with ``BUFx4`` cells, from the top down, so that one cell serves all the registers below it. Registers that share a net with a later subtree get a separate buffer, one for each group of them within 20 um of one another: on R20 one pad at the centre of five such registers drove 73 um of wire to the farthest, which had 63.7 ps of clock slew at TT against the limit of 60 ps. A per-auction gate whose delay buffers were taken out is padded at its output instead, so that the pad stops with the gate.

The tree builder's latency balancer delays each per-auction gate's clock to about the arrival of the registers beside it, through chains of delay buffers above the gate (on R19, 403 to 462 ps at SS against 150 to 280 ps for the unit gates). Those buffers run while the gate is off, and on R19 they took most of the 0.31 mW that the per-auction gates' clock trunks drew while the block idled (P03). The tree stage therefore takes them out and pads the gates' registers below the gate. On X19, 29 delay buffers came out above the 32 per-auction gates, which are now clocked at 167 to 370 ps, and 208 pad cells went below them. The tracker's gates keep less of the lift, because their enables have 126 to 196 ps of slack at the target against 272 to 472 ps for the free-block manager's. The unit and lane gates are left where the builder put them, because the ingress gate's enable comes from ``rsp_valid``, an input port whose delay the constraints take from the registers' mean clock arrival, which the balance does not yet know.

The per-auction gates also set the balancing target 24 ps later than R16's (541.1 against 517.1 ps), since their 64 or 128 registers come the gate and its own two-level subtree later than the registers beside them. The builder's ``-balance_levels`` option is not the cause (X16). Moving the gates up onto the nets above them gained only 4.2 ps (X15), or made the tree later where many gate clock pins went onto one net (X18), so the target is the price of the gates (its cost in hold buffers and chain-link delay cells is in the R19 record, section X14).

The tree builder uses ``BUFx12`` at every level, and the tree stage keeps that size. Two sizing schemes were tried and neither is in the flow. Sizing every buffer on R16's tree saved 1.8 to 2.1 mW, but the smaller buffers slowed the edge into every cell below, and the latest registers moved out by 110 to 150 ps. Sizing only the leaves, to 50 ps of slew at SS within a latency bound, saved 0.78 mW on R16's tree. Its bound added each trial's arc delay to wire delays read before sizing, and on X11 the balancing target moved 24.7 ps later than without the sizing (X13). The power goal of release 1.1 does not need those 0.78 mW, so the tree's power is reduced by the clock gates alone.

Three rounds correct the error in the estimated buffer delays. The unit and lane gates keep their place directly below the root buffers, and padding above a gate only delays the gated edge, so their enables keep the margin that the gating report shows. The per-auction gates' enables lose what was taken out above them, within the 100 ps margin.

Hold margins
~~~~~~~~~~~~

Hold is repaired on the placement estimate, so the margin covers what that estimate misses against extraction. R07 set each hold slack after the tree stage against the same endpoint's slack on the final database with its extracted parasitics, at FF.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Miss, 99th percentile (ps)
     - Miss, 99.9th percentile (ps)
     - Largest miss (ps)
   * - Chain links between flops on one leaf net
     - 5,411
     - 6.6
     - 7.7
     - 8.2
   * - Chain links between flops on other leaves of one clock gate
     - 2,060
     - 7.2
     - 8.7
     - 9.9
   * - Other chain links
     - 6,955
     - 7.5
     - 14.8
     - 22.3
   * - Functional data pins
     - 14,287
     - 16.7
     - 37.5
     - 41.9

All endpoints but the chain links keep 15 ps (``HOLD_MARGIN_PS``), which covers the 99.9th percentile of the other links. The few functional paths that the estimate misses by more were met at sign-off on R07 (worst hold +2.9 ps), because they were not near the margin.

The chain links are held out of every hold repair and get their delay cells in bulk at global route (``flow/grt_links.tcl``), after the shift repair, on the global-route estimate and with the fast corner alone. With both corners loaded, the generated ``aclk`` takes the slow corner's latency up to its clock gate at FF as well, and links from ``clk`` flops into ``aclk`` flops then look about 125 ps short (R26). A link's class comes from its launching flop, found through the buffers and delay cells already on the link (``flow/chain_links.tcl``). ``make chain-link-miss`` measured on R26, for every link, the hold at FF on that estimate against sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Chain links (R26)
     - Count
     - Miss, mean (ps)
     - Miss, 99.9th percentile (ps)
     - Largest miss (ps)
     - Largest within 12 ps of the margin, launching flop not swapped (ps)
     - Margin (ps)
   * - Both flops below one clock gate
     - 13,061
     - 0.8
     - 9.8
     - 11.9
     - 5.5
     - 10
   * - Flops below two gates, or below none
     - 1,358
     - 1.3
     - 15.1
     - 15.3
     - 15.1
     - 20
   * - From a ``scan_in`` port
     - 8
     - 12.1
     - 25.2
     - 25.2
     - 25.2 (all)
     - 30 (port repair)

Each margin is the largest miss among the links whose estimate lay within 12 ps of it, the window in which a padded link ends (the shortest delay cell gives 12 ps), plus 4 ps, the hold target. The largest misses below one gate (11 to 12 ps) fell on links with 28 to 42 ps on the estimate, whose launching flop drives more load, and on 177 links whose launching flop the ECO stage had swapped to SLVT (mean miss 7.5 ps). The ECO stage therefore keeps at its threshold every cell with less than 16 ps of hold at an output, read with the fast corner alone (``ECO_SWAP_HOLD_FLOOR_PS``, ``flow/eco_hold.tcl``). Each short link takes the shortest of the four hold cells (``HB1xp67`` to ``HB4xp67``, 12 to 31 ps at FF into one scan input) that covers its miss, or the longest as often as needed first.

Hold is repaired in ``func`` in the tree and global-route stages, and again in ``shift`` after global routing. In ``shift`` every input is budgeted against the mean clock arrival of all registers, the AXI registers among them, which ``func`` times against the mean arrival of ``aclk``. R09 missed hold on such inputs by up to 6.2 ps at FF.

Slew margins
~~~~~~~~~~~~

Electrical repair keeps all pins 10% below the Liberty slew limit of 320 ps, on the placement estimate in the place stage and on the global-route estimate in the global-route stage. Setup repair then clones and resizes cells, and the global-route stage therefore repairs once more afterwards, with a 25% slew margin. No design-wide fanout bound is set, because sign-off would then hold every net to it. R16 routed 389 nets of 32 or more loads, and the worst of them reached 293 ps at FF on a repair buffer with 83 loads. A bound of 32 in both repairs (R18) put ``BUFx2`` cells with 32 loads on the accept decision and left global routing at -98 ps. R09, without that last repair, had one buffer net of 61 loads and 150 um of wire at 195 ps on the placement estimate and 333 ps once extracted.

The tail-count read address is the exception. It is decoded from ``u_ingress.i1_tick`` and reaches all 512 counts of the 16 auctions, mostly ``AO21`` mux inputs. The timing-driven placer buffers it into a tree whose last nets carried up to 93 loads, and on release 1.1 two of them (79 and 44 loads) reached 310.5 ps at FF once routed (R21). The place stage therefore splits every net of that tree with more than 32 loads before repair. The nets are found from the tick register's nets through the gates that read them and the buffers below, the loads are halved by location along the longer side of their box until each group has at most 32, and each group gets a copy of the net's driver at its centre.

Floorplan
---------

The outline is a 1.5:1 rectangle set from a 52% starting utilisation, taken as the scan-inserted cell area plus the eight macros over the core area. The macros take 3,933 um2 (four store banks of 16.72 x 42.0 um and four ladder banks of 8.36 x 33.6 um). With two lanes the cells take 11,696 um2 after the scan swap, so the core needs (11,696 + 3,933) / 0.52 = 30,056 um2, which at 1.5:1 is about 212 x 142 um. Rounded up to whole sites and rows this gives the outline below, fixed at RTL freeze. The floorplan script still reports the derivation, so that any later netlist shows how far it has moved from 52%. Data flows west to east.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core
     - 212.058
     - 141.750
     - 30,059
   * - Die (2.16 um margin)
     - 216.378
     - 146.070
     - 31,606

- Command and response registers sit at their pins on the west edge, with ingress, the free-block manager and the tracker in the west band.
- Ladder banks stand upright in the west half, two flush with the north core edge and two with the south, mirrored (MY) so that their pins face east toward the insert logic in the band between them. This keeps the I3 loop short.
- Store banks sit in the centre and east half, banks 0 and 1 north and banks 2 and 3 south, mirrored (MY).
- The two lanes are not placed by the floorplan. Lane ``l`` takes slots ``l`` and ``l + 2`` of each block, one from a north bank and one from a south bank, through registers in the sweep.
- Fill registers lie along the east edge in record order, ``fill_data[127:0]`` in the north half and ``[255:128]`` in the south half.
- The configuration sits in the south, near the AXI pins on the west half of the south edge and near the sweep.
- A channel between macros is either at least 10 um wide, with a soft placement blockage, or closed. Halos keep the placer off the macros' pin edges.

Spare cells
~~~~~~~~~~~

From release 1.3 the standard-cell area holds spare cells, so that a later change can be made in metal alone. They are about 1% of the placed cells, in islands of one mix on a grid of 7 by 5 cells over the core (30.3 by 28.4 um, under the 35 um bound). An island sits at its grid point, or where that point falls on a macro, its halo, a channel or within 8 um of the core edge, at the nearest clear place in its grid cell. A grid cell with no clear place has no island. Every point of the standard-cell area then lies within about 27 um of an island.

.. list-table::
   :header-rows: 1

   * - Function (LVT)
     - Per island
     - Function (LVT)
     - Per island
   * - ``INVx1``
     - 3
     - ``AND5x1``
     - 1
   * - ``NAND2x1``
     - 3
     - ``AO21x1``
     - 2
   * - ``NOR2x1``
     - 3
     - ``OA21x2``
     - 1
   * - ``AND2x2``
     - 2
     - ``AOI21x1``
     - 1
   * - ``OR2x2``
     - 1
     - ``OAI21x1``
     - 1
   * - ``NAND3x1``
     - 1
     - ``AO22x1``
     - 1
   * - ``NOR3x1``
     - 2
     - ``XOR2x2``
     - 1
   * - ``AND3x1``
     - 1
     - ``XNOR2x2``
     - 1
   * - ``AND4x1``
     - 2
     - ``BUFx6f``
     - 1

The mix holds release 1.2's 16 cells in two neighbouring islands and otherwise follows the functions that the netlist uses most (``AO21``, inverters, ``NOR2``, ``AND2``, ``OA21``, ``NAND2``, ``XOR2``, ``AO22``). It has no flop. A flop with a tied clock is an unclocked register and one with a tied data pin an unconstrained endpoint, which sign-off's ``constrained`` check rejects, and a clocked spare would draw clock power against the idle target. A later change that needs a register is a base-layer ECO.

Every input is tied low. Each island has three ``TIELOx1`` cells, and the inputs are dealt round them, so that a tie net has at most 24 loads, about 15 fF against the cell's 46 fF. No spare output has a net. The spares are placed and fixed after the scan swap and before global placement, one free site beside each, and marked ``dont_touch`` with their tie nets, which keeps repair, resizing, tie fanout repair, scan and the tree from them. A metal-only change must clear that mark on the cells and nets that it uses.

Power grid
----------

M1 and M2 carry the follow-pins, M5 vertical and M6 horizontal straps, and M7 vertical straps that carry the feed points. A macro grid joins each SRAM's M4 supply pins from M5, denser than the core grid because a ladder bank draws about 10 W/mm2 at 3 mW. VDD and VSS enter at bumps on the M7 straps, a staggered array of about 40 um pitch for each rail with one more bump of each rail over every SRAM. Each bump is taken as a 16 um pad, which feeds every M7 strap of its rail underneath at three points along the pad. Single points at the bump centres gave 7.4% of drop on VDD at sign-off (R05), most of it on the M7 straps between a ladder bank and its nearest bump. The static drop limit is 3% per rail at the workload's power with each SRAM at 3 mW. The SRAM Liberty has power tables that give other figures (4.5 mW for a ladder bank and 2.3 mW for a store bank in the workload), so sign-off reads a copy without them and adds 3 mW for each SRAM. Straps on M6 and M7 take under about 15% of those layers' tracks, because the fill bus leaves on M4 and M6 at the east edge and the store read buses need M5 and M6.

M8, M9 and their vias do not exist in this stack. The stack-trimming script removes them from a run-time copy of the technology LEF, the layer map and the RC settings, and all tools read that copy.

Scan
----

Full scan in eight chains of equal length (within one flop), stitched after global placement by an OpenDB script in the flow, because ``scan_replace`` is not usable on ASAP7. ASAP7 scan flops have only an inverted output. Chains therefore invert at each flop, and the shift simulation allows for it. No chain ends on a synchroniser's first stage.

The flops are grouped by the clock net on their ``CLK`` pin, and a group of more than 16 flops is cut into 20 um tiles. Groups are taken north to south in 10 um strips, and the flops of a group in serpentine strips of four rows, before the sequence is cut into the eight chains. Consecutive flops then share a clock gate on most links, and such a link seldom needs a delay cell for hold (see Hold margins).

Every chain starts on a register clocked from ``clk`` without the AXI clock gate. ``scan_in`` keeps a core link budget of 530 ps on ``clk`` in mission mode and a hold budget of zero in shift. A chain that starts behind the AXI clock gate needs delay cells at its head for the shift hold, and on the gated design those broke the mission-mode budget (X11: -104.6 ps on ``aclk`` at the head of chain 7; X13: -53.4 ps). The stitcher moves the first such register of a chain to its head, reports the clock of each head, and stops if a chain has none.

``scan_en`` drives all scan flops and the test enables of all clock gates through a dedicated buffer tree, built in the scan stage from the north pin. Its loads are split at the median of the longer side until each cluster holds at most 32 loads within a 20 um half-perimeter, and each cluster gets a ``BUFx6f`` leaf at its centre. Trunk levels of ``BUFx12`` with at most 16 loads each, and a diameter bound that doubles at every level from 80 um, lead back to the pin. The scan stage fails if any ``SE`` pin is above 288 ps of slew, which is 10% below the Liberty's 320 ps.

Vt
--

LVT by default, SLVT only where the slow corner needs it, at most 28% of cells.
