# Inhassoro-PIA

Inhassoro-PIA (`pia`) is the price-improvement auction engine of an options matching ASIC. It holds up to 16 open auctions of 32 price ticks, takes auction commands and responses on valid/ready links from the west, keeps each auction's responses in a price ladder of four register-file banks and a response store of four SRAM banks, and on a close sweeps the ladder from the best price outward and sends fill records east, four to a 256-bit beat. Priority customers fill first in time priority, then the initiator takes its guarantee, then professionals share pro rata. Configuration is over AXI4-Lite on a half-rate clock. The block is flat, in ASAP7 on a seven-layer stack (M1 to M7), at 850 MHz.

![Routed layout (R27): ladder banks in the west half, store banks in the centre and east, command and response pins west, fill pins east, AXI pins south, clock, reset and scan pins north](doc/images/pia_route.png)

![Spare islands (R27): the 31 islands of spare and tie cells, each marked by a hatched box 5 um wider than the island on every side, with the eight SRAM banks; the other standard cells and the wires are left out (`make readme-picture`)](doc/images/pia_spares.png)

The present release is 1.2 (fe8c687, release run R24). Release 1.3, the next base with the counter clear in the RTL and spare cells for metal-only changes, is built by R27 with the flow at d4a60d7, and its views are committed with R27's records. R27's `make signoff` gave SIGNOFF PASS with every own check passed. The testbench now measures the allocation rate over the whole pro-rata level, sizing pass included, and gives 50 against the requirement of 100, so the block as it stands is not signed off. The goal is listed in `signoff/pending`, so a full sign-off can end SIGNOFF OPEN at best. R28, a clean rebuild of main from synthesis, gave R27's layout and views byte for byte, and its sign-off ended SIGNOFF OPEN with every check passed but that goal. The miss is in the sweep's architecture, not in the layout, and 1.3 is not released.

## Releases

Release 1.3 is the next base layout. Its function is exactly release 1.2's, with the counter clear (`COUNTER_CONTROL` at 0x010, see the interface document) moved from 1.2's ECO into the RTL, and it keeps 1.2's outline, pin order and floorplan. The layout is rebuilt by the same flow with three changes:

- 868 spare cells and their 93 tie cells stand in 31 islands on a 7 by 5 grid of 30.3 by 28.4 um, placed and fixed before global placement (`flow/place_spares.py`), so that a later change can be made in metal alone. The mix holds 1.2's 16-cell change in two neighbouring islands (integration notes, Spare cells).
- The placer's buffer nets of many loads are split by location before repair (`flow/split_nets.py`): every net of the tail-count read address tree from `u_ingress.i1_tick` above 32 loads, and any other buffer net above 64. 1.1's worst slew of 310.5 ps at FF was on two of the first kind.
- Every scan chain link gets its delay cells at global route, with the fast corner alone (`flow/grt_links.tcl`), to a margin by class: 10 ps between flops below one clock gate and 20 ps across two, each the worst miss between that estimate and sign-off's extraction measured on every link of R26 (`make chain-link-miss`) plus the 4 ps hold target. The ECO stage no longer swaps a cell with less than 16 ps of hold at an output to SLVT. This brought the delay cells on chain links from R26's 2,233 to 1,667.

| Release | Commit | Signed off by | Change |
|---|---|---|---|
| 1.0 | b0feec7 | release run R17 | first release |
| 1.1 | 35bfe9a | release run R22 | 34% less standard-cell power at the workload, from clock gates per auction and a rebuilt tree |
| 1.2 | fe8c687 | release run R24 | counter clear by an ECO of 16 cells on 1.1's layout |
| 1.3 | not yet | R27 at d4a60d7 (SIGNOFF PASS on the former allocation window), rebuilt by R28; the allocation rate is open | clear in the RTL, spare cells, slew and chain-link fixes |

An earlier release is built from its commit in a clean folder of its own with an empty `build/`, by `make signoff` there. The locked testbench and cases are 1.2's from 1.3 on, so a build of an earlier commit beside them would fail sign-off's `lock`, and a folder of its own has no lock to compare. 1.2's `make signoff` rebuilds 1.1, signs it off, makes the ECO on its database and signs that off. The runs and figures of each release are in `runs/` (R12 to R17 for 1.0, R18 to R22 for 1.1, X21 to X23 and R24 for 1.2, R25 to R27 for 1.3).

| Figure | 1.2 (R24, ECO sign-off) | 1.3 (R27 sign-off) |
|---|---|---|
| Setup at SS / TT / FF, `func` | +27.1 / +205.8 / +291.8 ps | +20.9 / +188.2 / +278.4 ps |
| Hold at FF / SS / TT | +4.0 / +7.6 / +6.0 ps | +6.2 / +24.8 / +14.2 ps |
| Worst signal slew at FF / SS | 310.5 / 292.1 ps | 240.5 / 257.7 ps |
| Worst capacitance at FF | 12.18 fF | 17.24 fF of 23.04 fF |
| Clock skew at SS (sign-off) | 59.8 ps | 44.0 ps |
| Register and SRAM clock arrivals at SS (own clock report) | 499.2 to 566.4 ps | 489.6 to 549.0 ps |
| Power at the workload, IR drop | 33.72 mW, 2.29% | 33.65 mW, 2.27% |
| Idle power of the standard cells | 14.3% (1.369 of 9.542 mW) | 14.1% (1.335 of 9.471 mW), 14.08% without the spares |
| SLVT share | 11.6% | 9.5% |
| Delay cells on chain links (`scan_hold_buffer_` cells in the final netlist) | 1,835 | 1,667 |
| Placed cells | 91,429 | 91,877 (961 spare and tie cells among them) |

The spares and their tie cells draw 0.9 uW at TT in both windows of the workload, all of it leakage, since every input is tied.

## RTL freeze and outline

The RTL was frozen at 69eb6d5 for release 1.0, and the closure runs after the freeze changed synthesis, scan, clock tree, routing and ECO scripts only. Release 1.1 changes the RTL only to add 32 clock gates in the tracker and the free-block manager, one per auction in each (f5c0c99 to 8a0a47e). Release 1.3 adds the counter clear to the configuration slave, as 1.2 released it (08220b4). Every register keeps its function, and the locked testbench, coverage and mutants pass on it. The outline is fixed from the 52% starting utilisation of the scan-inserted netlist (11,696.1 um2 of cells and 3,932.5 um2 of macros, R02) at 1.5:1, rounded to whole sites and rows.

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Core | 212.058 | 141.750 | 30,059 |
| Die | 216.378 | 146.070 | 31,606 |

## Targets and results

The figures are release 1.3's, from `signoff run signoff/pia.toml` inside `make signoff THREADS=8 SIGNOFF_FLAGS=--record` on R27 (flow at d4a60d7, views from R27 committed with its records), and the own checks ran in the same `make signoff`. The throughput figures are from F02, the locked testbench alone (`signoff run signoff/pia.toml --only bench --record`), since the allocation rate's window changed after R27. R27's workload gave 100 on the former window, which left out the sizing pass.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Setup, `func`, SS / TT / FF | 0 | +20.9 / +188.2 / +278.4 ps | R27, d4a60d7 |
| Setup, `shift`, SS | 0 | +4,665.1 ps | R27, d4a60d7 |
| Hold, both modes, FF / SS / TT | at least +4 ps at FF and SS (1.3) | +6.2 / +24.8 / +14.2 ps | R27, d4a60d7 |
| Slew, capacitance | Liberty's | 0 pins over, worst 240.5 ps of 320 ps at FF (257.7 ps at SS) and 17.2 fF of 23.0 fF | R27, d4a60d7 |
| Worst signal slew at FF | at most 294 ps (1.3) | 240.5 ps | R27, d4a60d7 |
| Clock-pin slew at TT | 60 ps | 47.3 ps | R27, d4a60d7 |
| Port registers from the mean clock arrival | 5% of the period | 24.1 ps (`func`, `clk`), 15.3 ps (`func`, `aclk`), 24.2 ps (`shift`) | R27, d4a60d7 |
| Clock skew at SS, `func` | about 60 ps | 44.0 ps (sign-off), registers and SRAMs clocked 489.6 to 549.0 ps (own clock report) | R27, d4a60d7 |
| Ingress unit gate enable at SS | ahead of the gated edge | +110.6 ps (flow's final report) | R27, d4a60d7 |
| DRC (kit deck, 66 of 330 windows), LVS | none beyond a stock block's | 0, pass | R27, d4a60d7 |
| Static IR drop | 3% per rail | 2.27% (15.9 mV) on VDD, 1.72% on VSS | R27, d4a60d7 |
| Power at the workload | at most 37.0 mW | 33.65 mW (SRAMs 24.08 mW, standard cells 9.56 mW) | R27, d4a60d7 |
| Idle power, standard cells | at most 15% of load | 14.1% (1.335 of 9.471 mW), 14.08% without the spares' 0.9 uW | R27, d4a60d7 |
| Flops behind clock gates | at least 90% | 99.9% (14,409 of 14,427) | R27, d4a60d7 |
| SLVT share | at most 28% | 9.5% | R27, d4a60d7 |
| M8, M9 and via shapes in the GDS | none | none (own check) | R27, d4a60d7 |
| Scan flush and capture through eight chains | pass | pass, 1,803 to 1,804 flops a chain | R27, d4a60d7 |
| Four-state reset, no unknown control output | pass | pass on the RTL and the final netlist, 0 unknown of 585 samples | R27, d4a60d7 |
| Final netlist equals the synthesised one | proved | pass | R27, d4a60d7 |
| Final netlist matches the RTL | proved | pass, 8 of 44,654 compare points on 20,000 random cycles (Known limits) | R27, d4a60d7 |
| Bench on RTL, synthesised and final netlists | every run | pass (gate-level from three random starts and all ones) | R27, d4a60d7 |
| Coverage | 90% of lines and branches | 99.7% lines, 98.8% branches | R27, d4a60d7 |
| Mutants | 85% of 30, 70% of 20 control | 86.7%, 100% (survivors in Known limits) | R27, d4a60d7 |
| Insert rate / allocation rate | 100 / 100 | 100 / 50, missed (Known limits) | F02, 647f0c3 |
| Close to first fill | at most 9 cycles | 8 | R27, d4a60d7 |
| Die area, outline and pin order | 31,600 to 31,607 um2, as 1.2 | 31,606 um2, abstract byte for byte 1.2's | R27, d4a60d7 |
| Standard cells | about 48,000 planned, 96,000 at most after synthesis | 81,895 after synthesis, 91,877 placed | R27, d4a60d7 |
| Spare cells | about 1%, islands at most 35 um apart, within about 25 um of every point | 868 spares and 93 tie cells (1.04%) in 31 islands on a 30.3 x 28.4 um grid, every point within 26.8 um | R26 and R27 (one placement) |
| Delay cells on scan links | fewer than 2,000 | 1,667 (1,475 on the 1,358 links across two clock gates, 192 on links below one), met (`make chain-link-miss`) | R27, d4a60d7 |
| Allocator lanes | 2 to 4, nearest 48,000 cells | 2 (four give 97,259 cells) | R01, R02 |
| Hand-off models against the netlist | within 10 ps | within 8.1 ps at every corner | R27, d4a60d7 |
| Models against 1.2's | every arc over 10 ps traced | 1,790 arcs on 335 pins, each path put down to its register, clock or data part at SS (integration notes) | R27, d4a60d7 |
| Utilisation after routing | none set | 57.4% | R27, d4a60d7 |
| CI (`.ci/run`, clean clone, empty HOME) | about 20 minutes | 15 min 8 s at 0a5e567, after R27 | 0a5e567 |

Runs are described in `runs/`, whose `signoff.csv` holds R27's figures, which sign-off's `record` check compares. Open items stand in `signoff/pending`, which holds one row, the allocation rate.

## Placed cells

The placed standard cells of R27's final netlist, split by `flow/cell_report.py` (fill, decap and tap cells and the eight macros left out):

| Part | Cells |
|---|---|
| Logic | 76,557 |
| Clock tree | 4,726 |
| Repair buffers (69 split copies among them) | 4,731 |
| Hold cells (2,933 of hold repair, 1,667 delay cells on scan links) | 4,600 |
| Tie cells of the logic | 302 |
| Spare cells and their tie cells | 961 |
| Total | 91,877 |

The clock tree stage balances the built tree, and the chains are stitched by clock net, so that 91% of chain links join flops below one clock gate (13,061 of 14,427, counted through the cells on each link to its launching flop). Setup closes in the flow: -5.0 ps at SS on the routed and extracted database before the ECO stage, +17.1 ps after its 320 threshold swaps, and +20.9 ps in sign-off. The run records in `runs/` give the worst paths after the tree and after routing.

## Known limits

- The allocation rate over a pro-rata level is 50, against one response per lane per cycle, with two lanes and with four (F02). Every professional of the level passes through the lanes twice, in the sizing pass and in the allocate pass, because the first record's residue lot depends on the shares of the whole level and the level's shares cannot be held between the passes. The miss is listed in `signoff/pending`, and the unit runs of the sweep keep it as a listed miss at both lane counts.
- The worst signal slew is 240.5 ps at FF and 257.7 ps at SS (R27), a 24.8% margin at FF. It rests on the placement split of the buffer nets of many loads, which depends on the placer building the same kind of tree. The flow still keeps its 10% margin before routing and does no repair after it but threshold swaps.
- The chain-link margins rest on one run's measurement (R26). R27's own gave a worst miss of 6.9 ps within the window below one gate, against R26's 5.5 ps, so the 10 ps margin kept 3.1 ps of guard there rather than the 4 ps it was set for; the worst such link ended at +8.3 ps. Across two gates R27's window gave 15.5 ps, 4.5 ps inside the 20 ps margin. The margins are kept for release 1.3, whose release run must rebuild R27's views.
- The margins are taken over the links whose estimate lies within 12 ps of the margin. Over all links the worst misses were larger (11.7 ps below one gate, 18.2 ps across two on R27), on links with more slack, which the margin does not protect.
- 1,475 of the 1,667 delay cells sit on the 1,358 chain links across two clock gates, nearly one a link, because such a link's natural hold at FF lies near its 20 ps margin. The chain order, which follows location within each clock net, sets that number; ordering the chains by gate was not tried.
- The flow's stages other than the chain-link stage and the ECO hold check time hold with both corners loaded, where the generated `aclk` takes the slow corner's latency up to its gate at FF too. Their hold repair therefore adds buffers on paths from `clk` into `aclk` that sign-off does not need, and reads paths from `aclk` into `clk` as better than they are; sign-off, one corner at a time, judges both. The ECO stage's hold floor reads each cell's hold once, before the swaps, so two swapped cells on one short path each count on the same hold; the check after the swaps, with the fast corner alone, would stop the flow on a miss.
- The port paths keep a 30 ps hold margin derived from a single miss (R15). The port links of the chains missed by up to 25.2 ps on R26 and 15.7 ps on R27.
- Clock skew at SS is 44.0 ps in sign-off (R27) against the target of about 60 ps, and the registers and SRAMs are clocked 489.6 to 549.0 ps after the pin. The per-auction gates put the tree 40 to 44 ps later than 1.0's (R19 and R21 records).
- The SRAMs have a typical timing view only, so every SRAM path at SS and FF is an estimate with 10% derates, and their power is the 3 mW each that sign-off adds.
- DRC ran on 66 of the die's 330 windows. The kit has no LVS deck, so LVS traced metal and vias to the cell pins and extracted no device, and the SRAMs are black boxes.
- `scan_en` switching is outside the block's sign-off and is timed only by `make handoff` (see the integration notes).
- The power grid is fed at modelled bump positions, and the drop must be analysed again with the chip's bump map.
- The check of the final netlist against the RTL proves all but 8 of 44,654 compare points, the bits of the free-block manager's `free_count`, which rest on 20,000 random cycles (R16 to R27 alike).
- Four mutants survive the locked testbench. Two change no port (F01). The other two hold bit 0 of the written professional count at 0, at auction 10, tick 27 and at auction 14, tick 25, because the tail counts are written one count at a time and the locked testbench never reaches some counts with some values. The mutant check passes with 26 of 30 (86.7%, at least 85% needed) and 20 of 20 control mutants. The unit bench of the free-block manager fails on each of the two (23 failed checks, on a copy of the RTL with the mutant written in).
- The testbench gives the exact counting edge of `RESPONSES_ACCEPTED` only. For the other nine counters the interface fixes none, so after a clear with events in flight the bench accepts any value between the model's count and that count plus the events still in flight, and checks tighter only in its directed cases.
- The spare plan's wire lengths are distances to the centre of the registers that each pin reaches, not routed lengths. The clear's two nets reach 320 counter flops and ten clock gates, so their real lengths are far longer than the plan's, and the plan uses every AND5 and AND4 of both islands.
- Release 1.2's hold path from `scan_in[5]` moved from +4.8 to +7.6 ps in its ECO, and which new wire did so was not traced. 1.3 rebuilds the layout, so the path is not 1.2's any more.
- R17, the release run of 1.0, began at fec9045 and was moved to the release commit before its sign-off runs, instead of starting there.

## Tools

The project needs the `signoff` command (version 1.6d), which is its sign-off: only SIGNOFF PASS is signed off. It also needs OpenROAD, Yosys with its built-in `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with pytest, GNU make and the ASAP7 platform at `$FLOW_HOME/platforms/asap7`, and ImageMagick's `convert` for the README's picture (`make readme-picture`). No package stands in for a named one, and no own check stands in for one of sign-off's.

## Running

The test command, which CI runs through `.ci/run`:

    make -j4 --output-sync=target ci

It runs the reference model's tests, the unit testbenches, the testbench, coverage and mutants under `signoff`, the flow through global placement and scan stitching with its constraint and floorplan checks (spare islands included), and the early sign-off run on the placed database. With `-j4` the sign-off function runs go alongside the flow. It took 15 min 8 s on a clean clone with an empty HOME at 0a5e567, and 21 min 36 s at 2a63ce8 and 25 min 52 s at 7b397f2 on a slower machine, each beside R28's flow.

`make place` builds the placed database in `build/pia/`. `make signoff` rebuilds the block to GDS, ECO stage and hand-off views included, and runs the sign-off command with `signoff/pia.toml` and the project's own checks (scan flush, four-state reset, idle power on the workload's VCD, SLVT share, GDS layers, clock report), and then `make clock-power`, which joins the routed tree with sign-off's power by instance and gives the tree's power by kind and depth, and `make chain-link-miss`, which sets every chain link's hold at FF on the global-route estimate against sign-off's extraction, by class, and counts the delay cells on the links. A sign-off run takes about 40 GB, so little else fits beside it on the project's build machine (15 cores, 48 GB). Results repeat exactly at a fixed thread count, and the committed views hold only at `THREADS=8`, the default. `make spare-plan` maps release 1.2's counter clear onto the spare islands, and `make compare-models` sets the timing models just built against release 1.2's arc by arc (integration notes). `make handoff` writes the views for chip integration (see the integration notes), and `make views` copies the abstract and the timing models into `views/` after a change that moves them. `build/` is best made a link to a folder outside the checkout.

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
