# Inhassoro-PIA

Inhassoro-PIA (`pia`) is the price-improvement auction engine of an options matching ASIC. It holds up to 16 open auctions of 32 price ticks, takes auction commands and responses on valid/ready links from the west, keeps each auction's responses in a price ladder of four register-file banks and a response store of four SRAM banks, and on a close sweeps the ladder from the best price outward and sends fill records east, four to a 256-bit beat. Priority customers fill first in time priority, then the initiator takes its guarantee, then professionals share pro rata. Configuration is over AXI4-Lite on a half-rate clock. The block is flat, in ASAP7 on a seven-layer stack (M1 to M7), at 850 MHz.

![Routed layout (R21): ladder banks in the west half, store banks in the centre and east, command and response pins west, fill pins east, AXI pins south, clock, reset and scan pins north](doc/images/pia_route.png)

The present release is 1.2, commit fe8c687, signed off by the release run R24: release 1.1's layout with a counter clear added by an ECO of 16 cells (below). `make signoff` rebuilds 1.1, signs it off, makes the ECO on its database and signs that off.

Release 1.1 takes 34% out of the standard cells' power at the workload (9.63 mW against 1.0's 14.67 mW) at the same outline, and keeps every target of release 1.0. Its goal is `power_mw` at most 37.0 mW (`[[goal]]` in `signoff/pia.toml`), which it meets with 33.71 mW. The changes are a clock gate for each auction's tail counts and one for its occupancy row (8a0a47e), scan chains that each start on a `clk` register, an ECO stage that gives a faster driver to any pin within 10% of the slew limit, and a clock tree stage that moves the builder's delay from above the per-auction gates to below them (54f715c) and gives each group of registers within 20 um its own balance pads (1740f99). Release 1.1 is commit 35bfe9a, signed off by the release run R22: a clean checkout of that commit gave SIGNOFF PASS in `make signoff` and again with `--release` (30 classes passed, `rebuilt` and `record` among them), every own check passed, and `make handoff` passed. R22's layout and netlist are byte for byte those of R21, the deciding run at d6d75a7, whose views and figures the release commit holds. The runs, trials and figures of 1.1 are in the R18 to R22 records in `runs/`.

Release 1.0 of `pia` is commit b0feec7, signed off by the release run R17 (SIGNOFF PASS with `--release`). It can still be built from that commit: check it out into a clean folder with an empty `build/` and run `make signoff` there. Its figures are in the R12 to R17 record in `runs/`. Release 1.1 can be built the same way from 35bfe9a, and the present checkout still builds 1.1's database byte for byte, since the ECO below changes none of its sources or settings.

### Release 1.2: counter clear, by ECO

Release 1.2 adds `COUNTER_CONTROL` (0x010), whose bit 0 clears the ten event counters without a core reset (see the interface document, Counter clear). It is made as a functional ECO on release 1.1's final database. Release 1.2 is commit fe8c687, signed off by the release run R24: a clean checkout of that commit with an empty `build/` gave SIGNOFF PASS for both `signoff/pia.toml` and `signoff/pia_counter_clear.toml` in `make signoff THREADS=8 SIGNOFF_FLAGS=--record`, with every own check passed on both, then SIGNOFF PASS again with `--release` on each (30 and 31 classes passed, `rebuilt` and `record` among them), and `make handoff` passed for both. The RTL, reference model and testbench changes are patches in `eco/counter_clear/`, which `make` applies to a copy of the sources in `build/counter_clear/src`. The ECO splices the change in at gate level, adds 16 cells and moves none, routes only the nets that gained or lost a pin while every other net is held as special wiring, checks the new wires among all others with the router's DRC engine, repairs what the route leaves short (nothing, on R24), and fills and streams the result with 1.1's own final stage. `signoff/pia_counter_clear.toml` signs it off with the same limits and a `[frozen]` table that keeps 1.1's ports, pins, pin order, outline, placement and clock tree, and its goals of at most 1,500 added cells, no moved cell and at most 37.0 mW. 1.2's views are in `views/counter_clear/`, beside 1.1's in `views/`. Its abstract is 1.1's. In its timing models the clock-to-output of `s_axi_rvalid`, `s_axi_bvalid`, `scan_out[7]` and `scan_out[4]` is up to 20.3 ps later at SS, and every other arc moves by 2.9 ps or less (integration notes, Release 1.2).

![ECO of release 1.2 on the routed layout of release 1.1 (R24, `make eco-picture`): the 16 new cells ringed in red, and white lines from each to the loads of the nets that it drives. Bottom left, the write decode beside the AXI registers and the clear's line to the counters at the centre; bottom centre, the read decode and its line to `s_axi_rresp[1]`](doc/images/counter_clear_eco.png)

The ECO was tried three times on the database of 1.1's release run R22 (X21 to X23, `runs/x21_x23_counter_clear_eco.rst`), which found a corner spacing between a new via and a held neighbour that the router had not judged, and led to the route check. R24's ECO gave X23's final DEF and netlist byte for byte (`runs/r24_release_run.rst`). Against release 1.1, both from R24's sign-off runs:

| Figure | 1.1 (R24, `signoff/pia.toml`) | 1.2 (R24, `signoff/pia_counter_clear.toml`) |
|---|---|---|
| Cells added, removed, resized, moved | | 16, 0, 0, 0 |
| Nets rerouted | | 52 |
| Setup at SS / TT / FF, `func` | +27.4 / +205.5 / +292.2 ps | +27.1 / +205.8 / +291.8 ps |
| Hold at FF / SS / TT | +4.0 / +4.8 / +5.9 ps | +4.0 / +7.6 / +6.0 ps |
| Worst signal slew, capacitance at FF | 310.5 ps, 12.18 fF | 310.5 ps, 12.18 fF (the same pins) |
| Clock skew at SS | 59.8 ps | 59.8 ps |
| Register clock arrivals at SS (own clock report) | 499.2 to 566.3 ps | 499.2 to 566.4 ps |
| Power at the workload, IR drop | 33.71 mW, 2.29% | 33.72 mW, 2.29% |
| Idle power of the standard cells | 14.3% (1.368 of 9.541 mW) | 14.3% (1.369 of 9.542 mW) |
| Scan flush, four-state reset, SLVT share, GDS layers | pass | pass (11.6% SLVT) |
| Placed cells | 91,413 | 91,429 |

| Against release 1.0 | 1.0 (R16, fec9045) | 1.1 (R21, d6d75a7) |
|---|---|---|
| `power_mw` at the workload | 38.75 mW | 33.71 mW |
| Standard cells at the workload (clock, sequential, combinational, leakage) | 14.67 mW (6.79, 5.05, 2.84, 0.24) | 9.63 mW (4.75, 2.03, 2.85, 0.27) |
| Idle power of the standard cells | 8.6% of load (1.265 of 14.688 mW) | 14.3% of load (1.368 of 9.541 mW) |
| Clock tree cells | 3,957 | 4,602 |
| Register and SRAM clock arrivals at SS | 459.6 to 522.0 ps | 499.2 to 566.3 ps |
| Hold cells (hold repair, delay cells on chain links) | 4,262 (2,398, 1,864) | 5,029 (3,194, 1,835) |
| Repair buffers | 4,927 | 4,665 |
| Placed cells | 88,689 | 91,413 |
| Setup at SS, hold at FF | +21.6 ps, +4.8 ps | +27.4 ps, +4.0 ps |

The gates cost a later tree. The balancing target rose with the per-auction gates' subtrees, so every register is clocked 40 to 44 ps later, and the hold repair needs 796 more buffers. The clock group's power still fell by 2.04 mW, because the gated tails and rows stop with their auction.

## RTL freeze and outline

The RTL was frozen at 69eb6d5 for release 1.0, and the closure runs after the freeze changed synthesis, scan, clock tree, routing and ECO scripts only. Release 1.1 changes the RTL only to add 32 clock gates in the tracker and the free-block manager, one per auction in each (f5c0c99 to 8a0a47e). Every register keeps its function, and the locked testbench, coverage and mutants pass on it. The outline is fixed from the 52% starting utilisation of the scan-inserted netlist (11,696.1 um2 of cells and 3,932.5 um2 of macros, R02) at 1.5:1, rounded to whole sites and rows.

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Core | 212.058 | 141.750 | 30,059 |
| Die | 216.378 | 146.070 | 31,606 |

## Targets and results

The figures are release 1.2's, from `signoff run signoff/pia_counter_clear.toml` inside `make signoff` on the release run R24 (commit fe8c687), and the own checks ran in the same `make signoff`. Rows marked R21 are flow figures that the ECO does not change, since R24 rebuilt R21's layout byte for byte. Release 1.1's sign-off figures are in the release 1.2 section above.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Setup, `func`, SS / TT / FF | 0 | +27.1 / +205.8 / +291.8 ps | R24, fe8c687 |
| Setup, `shift`, SS | 0 | +4,628 ps | R24, fe8c687 |
| Hold, both modes, FF / SS / TT | 0 | +4.0 / +7.6 / +6.0 ps | R24, fe8c687 |
| Slew, capacitance | Liberty's | 0 pins over, worst 310.5 ps of 320 ps and 12.2 fF of 23.0 fF, at FF | R24, fe8c687 |
| Clock-pin slew at TT | 60 ps | 53.8 ps | R24, fe8c687 |
| Port registers from the mean clock arrival | 5% of the period | 22.9 ps (`func`, `clk`), 35.8 ps (`func`, `aclk`), 36.6 ps (`shift`) | R24, fe8c687 |
| Clock skew at SS, `func` | about 60 ps | 59.8 ps (sign-off), registers and SRAMs clocked 499.2 to 566.4 ps (own clock report) | R24, fe8c687 |
| Unit, lane and auction gate enables at SS | ahead of the gated edge | worst slack +66.3 ps (`u_ingress_gate`), per-auction gates +175.7 ps or more | R24, fe8c687 |
| DRC (kit deck, 66 of 330 windows), LVS | none beyond a stock block's | 0, pass | R24, fe8c687 |
| Static IR drop | 3% per rail | 2.29% (16.00 mV) | R24, fe8c687 |
| Power at the workload | at most 37.0 mW (goal of 1.1) | 33.72 mW (SRAMs 24.08 mW, standard cells 9.63 mW) | R24, fe8c687 |
| Idle power, standard cells | at most 15% of load | 14.3% (1.369 of 9.542 mW) | R24, fe8c687 |
| Flops behind clock gates | at least 90% | 99.9% (14,409 of 14,427) | R24, fe8c687 |
| SLVT share | at most 28% | 11.6% | R24, fe8c687 |
| M8, M9 and via shapes in the GDS | none | none (own check) | R24, fe8c687 |
| Scan flush and capture through eight chains | pass | pass, 1,803 to 1,804 flops a chain | R24, fe8c687 |
| Four-state reset, no unknown control output | pass | pass on the patched RTL and the ECO's netlist, 0 unknown of 585 samples | R24, fe8c687 |
| Final netlist equals the synthesis of the patched RTL | proved | pass | R24, fe8c687 |
| Final netlist matches the patched RTL | proved | pass, 8 of 44,654 compare points on 20,000 random cycles (Known limits) | R24, fe8c687 |
| Bench on RTL, synthesised and final netlists | every run | pass on the patched RTL, its synthesis and the ECO's netlist (gate-level from three random starts and all ones) | R24, fe8c687 |
| Coverage | 90% of lines and branches | 99.7% lines, 98.8% branches | R24, fe8c687 |
| Mutants | 85% of 30, 70% of 20 control | 86.7%, 100% (survivors in Known limits) | R24, fe8c687 |
| Insert rate / allocation rate | 100 / 100 | 100 / 100 | R24, fe8c687 |
| Close to first fill | at most 9 cycles | 8 | R24, fe8c687 |
| Die area | 31,600 to 31,607 um2 | 31,606 um2 | R24, fe8c687 |
| Standard cells | about 48,000 planned, 96,000 at most after synthesis | 82,191 after synthesis (1.1), 91,429 placed | R24, fe8c687 |
| Delay cells on scan links | fewer than 2,000 | 1,835 | R21, d6d75a7 |
| Allocator lanes | 2 to 4, nearest 48,000 cells | 2 (four give 97,259 cells) | R01, R02 |
| ECO cells added, moved | at most 1,500, none | 16, 0 | R24, fe8c687 |
| Utilisation after routing | none set | 57.1% | R24, fe8c687 |
| Hand-off models against the netlist | within 10 ps | within 8.5 ps at every corner | R24, fe8c687 |
| CI (`.ci/run`, clean clone, empty HOME) | about 20 minutes | 17 min 56 s with the ECO's function checks, beside the release run's tree stage | fe8c687 |

Runs are described in `runs/`, whose `signoff.csv` holds the figures of both configurations from R24, which sign-off's `record` check compares. Open items stand in `signoff/pending`, which is empty.

## Placed cells

The placed standard cells of R21's final netlist, split by `flow/cell_report.py` (fill, decap and tap cells and the eight macros left out):

| Part | Cells |
|---|---|
| Logic | 76,815 |
| Clock tree | 4,602 |
| Repair buffers | 4,665 |
| Hold cells (3,194 of hold repair, 1,835 delay cells on scan links) | 5,029 |
| Tie cells | 302 |
| Total | 91,413 |

The clock tree stage balances the built tree, and the chains are stitched by clock net, so that 90% of chain links join flops below one clock gate (13,055 of 14,427). Setup closes in the flow: -30.5 ps at SS on the routed and extracted database before the ECO stage, +11.1 ps after its 1,161 threshold swaps for setup, and +27.4 ps in sign-off. The run records in `runs/` give the worst paths after the tree and after routing.

## Known limits

- The worst signal slew after routing is 310.5 ps at FF against 320 ps (R21 sign-off), a 3.0% margin, where the flow keeps 10% before routing. The 28 pins over 289 ps are loads of two placement repair buffers in the free-block manager's tail counts (79 and 44 loads). Both drivers are SLVT already, so the ECO stage has no faster twin for them, and splitting their nets before routing was not tried. On 1.0 the worst was 292.7 ps (R16).
- Clock skew at SS is 59.8 ps against the target of about 60 ps, and the tree is 40 to 44 ps later than 1.0's, the cost of the per-auction gates (R19 and R21 records). The ingress gate's enable has +66.3 ps of slack at SS against 1.0's +77.0 ps.
- Hold closes with +4.0 ps at FF on a chain link, and the port paths keep a 30 ps margin on the estimate that was derived from a single miss (R15).
- The SRAMs have a typical timing view only, so every SRAM path at SS and FF is an estimate with 10% derates, and their power is the 3 mW each that sign-off adds.
- DRC ran on 66 of the die's 330 windows. The kit has no LVS deck, so LVS traced metal and vias to the cell pins and extracted no device, and the SRAMs are black boxes.
- `scan_en` switching is outside the block's sign-off and is timed only by `make handoff` (see the integration notes).
- The power grid is fed at modelled bump positions, and the drop must be analysed again with the chip's bump map.
- The check of the final netlist against the RTL proves all but 8 of 44,654 compare points, the bits of the free-block manager's `free_count`, which rest on 20,000 random cycles (R16, R19 and R21 alike).
- Four mutants survive the locked testbench. Two change no port (F01). The other two hold bit 0 of the written professional count at 0, at auction 10, tick 27 and at auction 14, tick 25, because the tail counts are now written one count at a time and the locked testbench never reaches some counts with some values. The mutant check passes with 26 of 30 (86.7%, at least 85% needed) and 20 of 20 control mutants. The unit bench of the free-block manager fails on each of the two (23 failed checks, on a copy of the RTL with the mutant written in), as it does on the survivor of 961b814 (`tail_write` stuck at 1 for one count) at each of the 512 counts.
- R17, the release run of 1.0, began at fec9045 and was moved to the release commit before its sign-off runs, instead of starting there.

- Release 1.2 (R24) shares every limit above that rests on 1.1's layout: the slew margin, the hold margin, the SRAM estimates, the DRC windows and the LVS without devices, the RTL proof and the mutant survivors.
- The ECO's route holds every other net as special wiring, because the router, run in place on the routed database, took up every net again and stopped on a pin that the ECO had not touched (X21 record). A held net that the router cannot route around, or that the router's DRC engine finds too close to a new wire once every wire is back, is released and routed again with the new nets. X22 released one net, and X23 and R24 two.
- The ECO moved the worst hold path at SS, the chain head from `scan_in[5]`, from +4.8 to +7.6 ps, and which of its new wires did so was not traced.
- The testbench gives the exact counting edge of `RESPONSES_ACCEPTED` only. For the other nine counters the interface fixes none, so after a clear with events in flight the patched bench accepts any value between the model's count and that count plus the events still in flight, and checks tighter only in its directed cases.

## Tools

The project needs the `signoff` command (version 1.6d), which is its sign-off: only SIGNOFF PASS is signed off. It also needs OpenROAD, Yosys with its built-in `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with pytest, GNU make and the ASAP7 platform at `$FLOW_HOME/platforms/asap7`, and ImageMagick's `convert` for the README's picture (`make readme-picture`). No package stands in for a named one, and no own check stands in for one of sign-off's.

## Running

The test command, which CI runs through `.ci/run`:

    make -j4 --output-sync=target ci

It runs the reference model's tests, the unit testbenches, the testbench, coverage and mutants under `signoff`, the flow through global placement and scan stitching with its constraint and floorplan checks (spare islands included), and the early sign-off run on the placed database. With `-j4` the sign-off function runs go alongside the flow. It took 17 min 56 s on a clean clone with an empty HOME at 85d0bda.

`make place` builds the placed database in `build/pia/`. `make signoff` rebuilds the block to GDS, ECO stage and hand-off views included, and runs the sign-off command with `signoff/pia.toml` and the project's own checks (scan flush, four-state reset, idle power on the workload's VCD, SLVT share, GDS layers, clock report), and then `make clock-power`, which joins the routed tree with sign-off's power by instance and gives the tree's power by kind and depth. A sign-off run takes about 40 GB, so little else fits beside it on the project's build machine (15 cores, 48 GB). Results repeat exactly at a fixed thread count, and the committed views hold only at `THREADS=8`, the default. `make spare-plan` maps release 1.2's counter clear onto the spare islands, and `make compare-models` sets the timing models just built against release 1.2's arc by arc (integration notes). `make handoff` writes the views for chip integration (see the integration notes), and `make views` copies the abstract and the timing models into `views/` after a change that moves them. `build/` is best made a link to a folder outside the checkout.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `pia` |
| `sim/macros/` | simulation models of the two SRAM macros |
| `tb/` | self-checking testbench and scoreboard |
| `model/` | Python reference model and the case generator |
| `tests/` | case files, unit testbenches, model tests, bad inputs of the own checks |
| `constraints/` | SDC for `func` and `shift`, and the chip-level AXI constraints for the timing models |
| `flow/` | synthesis, floorplan, spare cells, power grid, placement, scan, clock tree, routing, ECO, GDS and hand-off stages, the spare plan and model comparison, and the stack-trimming script |
| `signoff/` | sign-off configuration, locked limits, pending items and the project's own checks |
| `views/` | the release's abstract and timing models, generated by `make views` |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
