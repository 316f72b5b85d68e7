# Inhassoro-PIA

Inhassoro-PIA (`pia`) is the price-improvement auction engine of an options matching ASIC. It holds up to 16 open auctions of 32 price ticks, takes auction commands and responses on valid/ready links from the west, keeps each auction's responses in a price ladder of four register-file banks and a response store of four SRAM banks, and on a close sweeps the ladder from the best price outward and sends fill records east, four to a 256-bit beat. Priority customers fill first in time priority, then the initiator takes its guarantee, then professionals share pro rata. Configuration is over AXI4-Lite on a half-rate clock. The block is flat, in ASAP7 on a seven-layer stack (M1 to M7), at 850 MHz.

![Routed layout (R16): ladder banks in the west half, store banks in the centre and east, command and response pins west, fill pins east, AXI pins south](doc/images/pia_route.png)

Release 1.0 of `pia` is commit b0feec7, signed off by the release run R17 (SIGNOFF PASS with `--release`). It can still be built from that commit: check it out into a clean folder and run `make signoff` there. Its figures are in `runs/`, in the R12 to R17 record.

Release 1.1 is to take 12% out of the standard cells' power at the same outline, with every target of 1.0 kept (`[[goal]]` on `power_mw`, at most 37.0 mW). Its RTL and flow changes are on main: a clock gate for each auction's tail counts and one for its occupancy row (8a0a47e), scan chains that each start on a `clk` register, an ECO stage that gives a faster driver to any pin within 10% of the slew limit, and a tree stage that moves the builder's delay above the per-auction gates below them, where it stops with the gate (54f715c). R20, the deciding run (a clean checkout of 54f715c), meets the power goal with 33.71 mW at the workload (standard cells 9.63 mW against R16's 14.67 mW), setup +25.2 ps at SS, hold +4.3 ps at FF and a clock skew of 59.0 ps, and the standard cells idle at 14.3% of their load power (limit 15%; R19 idled at 16.3%). Every own check passes. Sign-off fails on `rebuilt`, because `views/` still holds 1.0's views, and on `clocks`: one register clock pin has 63.7 ps of slew at TT against 60 ps, because a balance pad of the tree stage sits 73 um from one of the five registers it drives. The tree stage now gives registers that far apart pads of their own (trial X20 in the R20 record), and 1.1 needs another deciding run with that change and then a release run. The runs, trials and figures are in the R18, R19 and R20 records in `runs/`. Until 1.1 is signed off, the figures below are those of release 1.0, and `views/` holds 1.0's abstract and timing models, so sign-off's `rebuilt` check fails at this commit until `make views` copies the views of a 1.1 run.

## RTL freeze and outline

The RTL was frozen at 69eb6d5 for release 1.0, and the closure runs after the freeze changed synthesis, scan, clock tree, routing and ECO scripts only. Release 1.1 changes the RTL only to add 32 clock gates in the tracker and the free-block manager, one per auction in each (f5c0c99 to 8a0a47e). Every register keeps its function, and the locked testbench, coverage and mutants pass on it. The outline is fixed from the 52% starting utilisation of the scan-inserted netlist (11,696.1 um2 of cells and 3,932.5 um2 of macros, R02) at 1.5:1, rounded to whole sites and rows.

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Core | 212.058 | 141.750 | 30,059 |
| Die | 216.378 | 146.070 | 31,606 |

## Targets and results

Sign-off figures are from `signoff run signoff/pia.toml` inside `make signoff` on R16 (commit fec9045), whose layout the release run repeated byte for byte. Own checks ran in the same `make signoff`.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Setup, `func`, SS / TT / FF | 0 | +21.6 / +216.7 / +295.1 ps | R16, fec9045 |
| Setup, `shift`, SS | 0 | +4,506 ps | R16, fec9045 |
| Hold, both modes, FF / SS / TT | 0 | +4.8 / +15.9 / +7.9 ps | R16, fec9045 |
| Slew, capacitance | Liberty's | 0 pins over, worst 292.7 ps of 320 ps and 16.8 fF of 23.0 fF, at FF | R16, fec9045 |
| Clock-pin slew at TT | 60 ps | 53.2 ps | R16, fec9045 |
| Port registers from the mean clock arrival | 5% of the period or 30 ps | 20.2 ps (`func`), 26.7 ps (`shift`) | R16, fec9045 |
| Clock skew at SS, `func` | about 60 ps | 57.7 ps (sign-off), registers clocked 459.6 to 522.0 ps (own clock report) | R16, fec9045 |
| Unit and lane gate enables at SS | ahead of the gated edge | worst slack +77.0 ps (`u_ingress_gate`) | R16, fec9045 |
| DRC (kit deck, 66 of 330 windows), LVS | none beyond a stock block's | 0, pass | R16, fec9045 |
| Static IR drop | 3% per rail | 2.30% (16.09 mV) | R16, fec9045 |
| Power at the workload | none set | 38.75 mW (SRAMs 24.08 mW) | R16, fec9045 |
| Idle power, standard cells | at most 15% of load | 8.6% (1.265 of 14.688 mW) | R16, fec9045 |
| Flops behind clock gates | at least 90% | 99.9% (14,409 of 14,427) | R16, fec9045 |
| SLVT share | at most 28% | 10.2% | R16, fec9045 |
| M8, M9 and via shapes in the GDS | none | none (own check) | R16, fec9045 |
| Scan flush and capture through eight chains | pass | pass, 1,803 to 1,804 flops a chain | R16, fec9045 |
| Four-state reset, no unknown control output | pass | pass on the RTL and the final netlist, 0 unknown of 585 samples | R16, fec9045 |
| Final netlist equals synthesised netlist | proved | pass | R16, fec9045 |
| Final netlist matches RTL | proved | pass, 14,427 registers | R16, fec9045 |
| Bench on RTL, synthesised and final netlists | every run | pass (gate-level from three random starts and all ones) | R16, fec9045 |
| Coverage | 90% of lines and branches | 99.7% lines, 98.8% branches | R16, fec9045 |
| Mutants | 85% of 30, 70% of 20 control | 93.3%, 100% (two survivors change no port, F01) | R16, fec9045 |
| Insert rate / allocation rate | 100 / 100 | 100 / 100 | R16, fec9045 |
| Close to first fill | at most 9 cycles | 8 | R16, fec9045 |
| Die area | 31,600 to 31,607 um2 | 31,606 um2 | R16, fec9045 |
| Standard cells | about 48,000 planned, 96,000 at most after synthesis | 80,603 after synthesis, 88,689 placed | R16, fec9045 |
| Delay cells on scan links | fewer than 2,000 | 1,864 | R16, fec9045 |
| Allocator lanes | 2 to 4, nearest 48,000 cells | 2 (four give 97,259 cells) | R01, R02 |
| Utilisation after routing | none set | 56.5% | R16, fec9045 |
| Hand-off models against the netlist | within 10 ps | within 7.0 ps at every corner | R16, fec9045 |
| CI (`.ci/run`, clean clone, empty HOME) | about 20 minutes | 17 min 21 s | 946604c |

Runs are described in `runs/`, whose `signoff.csv` holds the figures that sign-off's `record` check compares. Open items stand in `signoff/pending`, which is empty.

## Placed cells

The placed standard cells of R16's final netlist, split by `flow/cell_report.py` (fill, decap and tap cells and the eight macros left out):

| Part | Cells |
|---|---|
| Logic | 75,241 |
| Clock tree | 3,957 |
| Repair buffers | 4,927 |
| Hold cells (2,398 of hold repair, 1,864 delay cells on scan links) | 4,262 |
| Tie cells | 302 |
| Total | 88,689 |

The clock tree stage balances the built tree, and the chains are stitched by clock net, so that 91% of chain links join flops below one clock gate. Setup closes in the flow: -14.2 ps at SS on the routed and extracted database before the ECO stage, +11.9 ps after its 214 threshold swaps, and +21.6 ps in sign-off. The run records in `runs/` give the worst paths after the tree and after routing.

## Known limits

- The worst signal slew after routing is 292.7 ps at FF against 320 ps (R16), an 8.5% margin, short of the 10% that the flow keeps before routing. Routing lengthened a few high-fanout nets of setup repair beyond the global-route estimate.
- Hold closes with +4.8 ps at FF on a chain link, and the port paths keep a 30 ps margin on the estimate that was derived from a single miss (R15).
- The SRAMs have a typical timing view only, so every SRAM path at SS and FF is an estimate with 10% derates, and their power is the 3 mW each that sign-off adds.
- DRC ran on 66 of the die's 330 windows. The kit has no LVS deck, so LVS traced metal and vias to the cell pins and extracted no device, and the SRAMs are black boxes.
- `scan_en` switching is outside the block's sign-off and is timed only by `make handoff` (see the integration notes).
- The power grid is fed at modelled bump positions, and the drop must be analysed again with the chip's bump map.
- Two mutants survive, neither of which changes a port (F01).
- R17 began at fec9045 and was moved to the release commit before its sign-off runs, instead of starting there.
- Release 1.1 is not signed off. Its deciding run R20 fails sign-off's clock-pin slew at TT on one register (63.7 ps, limit 60), which a balance pad 73 um from it causes (R20 record). Its tree is 39 to 43 ps later than R16's at SS (registers 498.5 to 565.2 ps against 459.6 to 522.0 ps), which the per-auction gates cause (R19 record), and the ingress gate's enable has +62.6 ps of slack at SS against 1.0's +77.0 ps.
- The check of the final netlist against the RTL proves all but 8 of 44,654 compare points, the bits of the free-block manager's `free_count`, which rest on 20,000 random cycles (R16 and R19 alike).
- The tail counts of the free-block manager are now written one count at a time, and mutants of a single count survive the locked testbench, which never reaches some counts with some values. At 8a0a47e the mutant check passes with 26 of 30 (86.7%, at least 85% needed) and 20 of 20 control mutants. The two new survivors hold bit 0 of the written professional count at 0, at auction 10, tick 27 and at auction 14, tick 25. The unit bench of the free-block manager fails on each of them (23 failed checks, on a copy of the RTL with the mutant written in), as it does on the survivor of 961b814 (`tail_write` stuck at 1 for one count) at each of the 512 counts.

## Tools

The project needs the `signoff` command (version 1.6d), which is its sign-off: only SIGNOFF PASS is signed off. It also needs OpenROAD, Yosys with its built-in `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with pytest, GNU make and the ASAP7 platform at `$FLOW_HOME/platforms/asap7`, and ImageMagick's `convert` for the README's picture (`make readme-picture`). No package stands in for a named one, and no own check stands in for one of sign-off's.

## Running

The test command, which CI runs through `.ci/run`:

    make -j4 --output-sync=target ci

It runs the reference model's tests, the unit testbenches, the testbench, coverage and mutants under `signoff`, the flow through global placement and scan stitching with its constraint and floorplan checks, and the early sign-off run on the placed database. With `-j4` the sign-off function run goes alongside the flow. It took 17 to 18 minutes on a clean clone with an empty HOME (17 min 21 s at 946604c, 17 min 48 s at b509274).

`make place` builds the placed database in `build/pia/`. `make signoff` rebuilds everything to GDS, ECO and hand-off views included, and runs the sign-off command and the project's own checks (scan flush, four-state reset, idle power on the workload's VCD, SLVT share, GDS layers, clock report), and then `make clock-power`, which joins the routed tree with sign-off's power by instance and gives the tree's power by kind and depth. On the project's build machine (15 cores, 48 GB), the release run of 1.0 (R17, `THREADS=8`) took 2 h 0 min from a clean checkout to the hand-off views, beside other runs, then 38 min for sign-off and the own checks, 23 min for `signoff run --release` and 4 min for `make handoff`. Its memory was not recorded. R19 and R20, the same `make signoff` on release 1.1's design, took 3 h 11 min and 3 h 24 min from a clean checkout to the end of the own checks, beside CI and tree-stage trials. The machine's used memory, sampled every 30 s, peaked at 22.2 GB during R19's global placement with CI beside it, at 31.0 GB during R20's synthesis with CI and a workload simulation beside it, and at 26.4 GB during R18's with a sign-off function run and other simulations beside it, so a run alone needs less. Results repeat exactly at a fixed thread count, and the committed views hold only at `THREADS=8`, the default. `make handoff` writes the views for chip integration (see the integration notes), and `make views` copies the abstract and the timing models into `views/` after a change that moves them. `build/` is best made a link to a folder outside the checkout.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `pia` |
| `sim/macros/` | simulation models of the two SRAM macros |
| `tb/` | self-checking testbench and scoreboard |
| `model/` | Python reference model and the case generator |
| `tests/` | case files, unit testbenches, model tests, bad inputs of the own checks |
| `constraints/` | SDC for `func` and `shift`, and the chip-level AXI constraints for the timing models |
| `flow/` | synthesis, floorplan, power grid, placement, scan, clock tree, routing, ECO, GDS and hand-off stages, and the stack-trimming script |
| `signoff/` | sign-off configuration, locked limits, pending items and the project's own checks |
| `views/` | the release's abstract and timing models, generated by `make views` |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
