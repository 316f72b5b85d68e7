Design review
=============

Before design work started, the architecture plan was reviewed with only the requirements and the plan itself as input. A second set of cases was raised later from the same two documents. The row clock gates of release 1.1 were reviewed in the same way, from the requirements, the specification and the RTL change (DR-19 and DR-20), before they became one gate per auction on ``clk`` (8a0a47e). The plan of release 1.2, the counter clear made as an ECO on release 1.1's database, was reviewed from the requirements, the plan and the released configuration RTL (DR-21 to DR-25). The plan of release 1.3, the next base with the clear in the RTL and spare cells, was reviewed from the requirements, the plan and the released project (DR-26 to DR-29). Each row gives the failing case, its severity, the fix now in the specification or the reason for none, and the test or run that covers it. A row stays open until its test passes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-1
     - A response accepted one or two cycles before its auction's close writes its ladder entry at I3, on the edge of the sweep's ladder read or after its best-tick search, so customers are missed or a stale head is followed.
     - high
     - Occupancy is set at I1. The sweep's ladder read bypasses from the I3 write on an address match. Inserts stop at I1 from the cycle after the close registers, and a response accepted with the close or later is late.
     - bench ``close_race`` (responses 0 to 3 cycles before a close, new and existing ticks, both types)
     - closed
   * - DR-2
     - A second close accepted one cycle after the first waits for the whole first sweep, so its close-to-fill latency is 18 cycles or more.
     - high
     - ``cmd_ready`` falls in the cycle after a close is accepted (opcode decoded at the pin) and stays low until teardown.
     - bench ``close_race`` (9-cycle limit enforced on back-to-back closes), ``workload`` (``close_to_fill_cycles`` 8)
     - closed
   * - DR-3
     - Driving ``s_axi_aclken`` one cycle ahead of the chip's AXI edge puts the block's ``aclk`` one core cycle off the chip's.
     - high
     - The contract is stated by edge in the interface document (AXI clock phase).
     - bench ``axi_phase`` and every run's check that AXI outputs change only on the chip's AXI edges
     - closed
   * - DR-4
     - After an idle stretch, a gated data register misses the first transfer, and registers behind a closed gate do not see the reset.
     - high
     - Input data registers sit on leaf gates enabled by the pin valid and the ready register. Each unit gate is also enabled by its domain's reset.
     - bench ``workload`` (first command, response and AXI write after the idle stretch), ``random_start``; four-state reset simulation on the RTL and the scan-inserted netlist
     - closed
   * - DR-5
     - With 254 of 256 blocks used, three new-block responses back to back leave the third without a block at I3.
     - high
     - Space is decided and the block taken at I1 from flops, so a response that needs a block already holds one at I3.
     - bench ``store_full`` (three new-block responses back to back near full), case files 10 and 11
     - closed
   * - DR-6
     - The 20-bit tick total wraps (1,040,000 plus 20,000 gives 11,424) and a close fills more than was offered.
     - high
     - Overflow is taken from the adder's carry at I3. The response is rejected, the totals are kept and its slot is written void.
     - bench ``tick_limit``, case file 12
     - closed
   * - DR-7
     - A ready input taken straight into a register repeats a beat or halves the rate.
     - high
     - A ready input drives only the load enables of its link's output register and skid buffer.
     - bench ``random`` (random ``fill_ready``, ``s_axi_bready`` and ``s_axi_rready``); sign-off ``slack``, ``sdc`` and ``clocks`` pass on the port budgets (R07 and R16)
     - closed
   * - DR-8
     - A guarantee of 127% gives fills above the auctioned quantity.
     - medium
     - Writes above 100 are refused with ``SLVERR`` and change nothing.
     - bench ``rejections``, case file 00
     - closed
   * - DR-9
     - Counters on ``aclk`` miss events in the other core cycle and while ``s_axi_aclken`` is stopped.
     - medium
     - Counters run on ``clk`` and are read over the synchronous path.
     - bench ``rejections``, every case file's counter reads
     - closed
   * - DR-10
     - At-speed capture with ``s_axi_aclken`` high gives ``aclk`` pulses on adjacent core edges.
     - medium
     - The tester holds ``s_axi_aclken`` low in capture. ``aclk`` registers get stuck-at test only.
     - scan flush and capture simulation on the scan-inserted netlist, with ``s_axi_aclken`` held low in capture
     - closed
   * - DR-11
     - Ladder banks placed with pins toward the band between the pairs, but the macros' pins are on one side edge.
     - medium
     - Ladder banks upright, mirrored (MY), pins facing east.
     - floorplan check in CI (``make check-floorplan``: macro orientation and halves)
     - closed
   * - DR-12
     - A pro-rata level needs a sizing pass and an allocate pass, so over the level the lanes allocate about one response per lane every two cycles.
     - note
     - None within the eight macros, because each record needs the level's residue count. Pro rata occurs only at a sweep's last level. The miss is listed in ``signoff/pending``.
     - bench ``workload`` (``alloc_rate_pct`` 50 over the whole level, sizing pass included), unit runs of the sweep with two and four lanes (50 with each)
     - open
   * - DR-13
     - The kit's register-file model is single-port and ORs writes.
     - note
     - The block has behavioural models of both SRAMs, and sign-off reads them.
     - all bench runs use these models; sign-off ``gatesim`` passes all runs on the synthesised and final netlists (R07 and R16)
     - closed
   * - DR-14
     - IR margin is thin at the SRAMs (a ladder bank draws about 10 W/mm2).
     - note
     - Denser macro grid over the SRAMs, and a bump of each rail over every SRAM, whose pad feeds every M7 strap of its rail beneath it. Single-point feeds gave 7.4% at sign-off (R05).
     - sign-off ``ir`` at the workload's power: 2.30% (R16)
     - closed
   * - DR-15
     - A response for auction B, accepted before B's close but held in the response skid buffer during auction A's sweep, reaches I1 only after B's close has stopped inserts again, and is then rejected.
     - high
     - ``cmd_ready`` stays low until the edge after the teardown. The responses still ahead of I1 then pass it in the next three cycles, before a close accepted at the first chance stops the inserts.
     - bench ``close_race``, case file 16
     - closed
   * - DR-16
     - With a block reserved for every response, 256 single-response tails fill the store while 768 slots are empty, and the 1,022nd to 1,024th responses of one tick are refused.
     - high
     - A response takes a new block only when its tail block is full, decided at I1 from the tail counts.
     - bench ``store_full`` (eight auctions, 32 ticks, 256 blocks, then second responses), case files 10 and 11
     - closed
   * - DR-17
     - A close for an auction that is not open (for example after a core reset) gets no teardown, and ``cmd_ready`` stays low indefinitely.
     - high
     - Each accepted close ends in a teardown, with no records when its auction is not open.
     - bench ``core_reset`` (close of an auction dropped by a reset), case file 13
     - closed
   * - DR-18
     - Holding the AXI clock gate open during the AXI reset makes ``aclk`` run at 850 MHz, so registers leave reset on paths timed at twice the time they have.
     - high
     - The AXI gate is enabled only by the phase register, which neither reset touches.
     - bench ``axi_reset`` (AXI clock period and phase checked through the reset)
     - closed
   * - DR-19
     - The row gates of the tail counts and the occupancy were enabled by the accepted write, which ends on the accept decision at I1, R16's longest path (+21.6 ps at SS into a tail-count D pin). An ICG's enable is checked about 50 ps ahead of a flop's data, so the gates would miss setup by an estimated 30 to 60 ps at SS.
     - high
     - Each gate opens on a response at I1 for its auction (``tail_lookup``, from two registers) while the unit's enable is high, a superset of the writes, and each flop keeps its own write condition. A side-by-side simulation of the old free-block manager and the row version with that enable over 40,000 random cycles (a scratch bench, not kept) found no mismatch. The auction version of 8a0a47e rests on the testbench and the unit benches. The tracker's enable rests on the testbench and its unit bench, which drives ``set_request`` as a random superset of ``set_valid``.
     - sign-off ``slack`` at SS: passed on R19 (+35.4 ps; the flow's gate report gives the per-auction enables +325.8 ps or more) and on R20, where the tree stage clocks these gates earlier (+25.2 ps; per-auction enables +175.9 ps or more), and on R21 (+27.4 ps; per-auction enables +175.7 ps or more). The release run R22 signed off R21's layout with ``--release``.
     - closed
   * - DR-20
     - The cell report counts the gates of the RTL's rows as logic under the heading of unit clock gates.
     - note
     - The specification names them the clock gates of the RTL.
     - specification, placed cell count
     - closed
   * - DR-21
     - An idle block with ``RESPONSES_ACCEPTED`` at 1,000 and no event pending passes no edge through the counters' clock gate. Software writes 1 to 0x010, but an ECO that changed only the counters' D cones leaves ``counter_enable`` without the clear, and a read of 0x040 still returns 1,000.
     - high
     - The ECO gives the clear to every reset input of the counters' cones and clock gate enables: ``counter_enable`` and the ten leaf gates that synthesis put below it, 27 pins in all. Each of those gates feeds the counters alone, which the splice checks before it rewires.
     - bench ``axi_phase`` on the patched RTL and on the ECO's netlist (a clear after 3,000 idle edges), sign-off ``equiv`` on the ECO's netlist: passed on the trials X21 and X22 and on the release run R24
     - closed
   * - DR-22
     - A pulse register on the counters' gated clock keeps its state while the gate is closed, so a second clear on an idle block is lost. On ``aclk`` it updates only every second core edge, so the clear covers two edges and wipes an event counted between them.
     - medium
     - The clear needs no register. It is the performed write qualified by ``aclk_edge`` (``aclken_q``, the free-running register that enables the AXI clock gate), so it is high in exactly the core cycle that ends at the AXI edge performing the write. The scan chains are unchanged.
     - bench ``axi_phase`` (back-to-back clears, the second on an idle block, and 45 passes moving the clear across events), scan flush on the ECO's netlist: passed on X22 and R24
     - closed
   * - DR-23
     - A ``COUNTER_CONTROL`` write held behind an unaccepted B response is dropped by the AXI reset, yet ``write_perform`` is high in that cycle and the counters are cleared.
     - medium
     - The clear term includes ``!axi_reset``, and the interface states that a write dropped by the AXI reset clears nothing.
     - bench ``axi_reset`` (a clear held in the write registers when the AXI reset arrives, with ``bready`` low and with ``bready`` rising with the reset): passed on the patched RTL and on X21's and X22's netlists, and on R24's patched RTL and ECO netlist
     - closed
   * - DR-24
     - Copying the fan-in cones of the 320 counter flops copies all ten 32-bit incrementers, about 1,100 to 1,900 cells, against the budget of 1,500.
     - medium
     - The ECO splices at gate level. One net, the core reset OR the clear, takes over the counters' reset inputs, and its inverse the inverted ones. No cone is copied, and 16 cells are added.
     - sign-off ``frozen`` and ``goals`` (``cells_added`` 16, ``cells_removed`` 0 on X22 and R24)
     - closed
   * - DR-25
     - The incremental route moves a neighbour or a clock trunk, and a hold path such as the chain head from ``scan_in[5]`` goes from +4.8 ps to -0.2 ps. Repairing only the new nets leaves it failing.
     - medium
     - The ECO routes only the nets that gained or lost a pin, with every other net held as special wiring, so no other wire moves. Every endpoint below the margins after that route gets a delay cell or threshold swaps, whichever net it is on.
     - sign-off ``slack``, ``electrical`` and ``routing``, and the clock report, on the ECO's database: ``slack`` and ``electrical`` passed on X22 with nothing to repair, ``routing`` failed there on a neighbour that the router held (fixed for X23); all passed on R24, with nothing to repair
     - closed
   * - DR-26
     - A spare flop with its clock and data tied low stops the scan swap on its open output, and the timer lists its clock pin as an unclocked register and its data pin as an unconstrained endpoint, so the CI flow check and sign-off's ``constrained`` check fail. A false path on it matches no path, which ``exceptions`` rejects.
     - high
     - No spare flop. The islands hold combinational cells only, and a change that needs a register is a base-layer ECO.
     - CI floorplan check (no spare is sequential), the CI flow check and early sign-off on the placed database with the spares (passed at 38d6ecc), trial X24 (``structure``, ``equiv``, ``rtl``, ``constrained`` with nothing listed for the spares), sign-off ``constrained`` and ``exceptions`` on R26's final database: passed
     - closed
   * - DR-27
     - Copies of ``u_ingress.i1_tick`` or its decode for each group of auctions are merged again by synthesis, so the 79- and 44-load repair nets come back at 310.5 ps. A design-wide ``set_max_fanout`` would hold every net to it in sign-off, the spares' tie nets included, and a tie net of 76 inputs breaks the tie cell's capacitance limit.
     - high
     - The nets of the read address tree are split at placement, before repair, found from the tick register by query and divided by location, and so is any other buffer net of more than 64 loads (R25 found three near 300 ps). No fanout limit goes into the SDC. Three tie cells to an island, at most 24 loads each.
     - placement report ``split_nets.txt`` (R26: 43 nets, 69 copies), sign-off ``electrical`` on R26: worst signal slew 241.2 ps at FF, tie nets within their limits
     - closed
   * - DR-28
     - A mix of a few NAND2 and NOR2 to an island cannot take 1.2's combinational clear (two AND5, four AND4, two NOR3, an AND3, an OR2, two AND2, a NOR2 and three inverters), and a pulse flop in the mix has nothing to stitch.
     - medium
     - The mix is set from a gate-by-gate mapping of 1.2's change and from the netlist's most used functions, with three-, four- and five-input gates, so that the change fits in two neighbouring islands. The flop count stays 14,427.
     - ``make spare-plan`` on R26 (the 16 cells on islands ``x2y1`` and ``x2y0``, table in the integration notes), CI floorplan check of island count, mix and spacing, scan flush on R26 (14,427 flops in chains of 1,803 and 1,804)
     - closed
   * - DR-29
     - The lock holds 1.2's testbench and cases, so until the fold lands ``signoff lock`` fails at main, and a build of 1.0, 1.1 or 1.2 beside the newer lock fails ``lock``.
     - medium
     - The fold of the three patches is the first landing. An earlier release is built from its commit in a clean folder of its own, where the lock has nothing to compare.
     - CI's ``lock``: passed on a clean clone at 85d0bda, the fold with its unit testbench fix
     - closed
