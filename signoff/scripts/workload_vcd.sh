#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: workload_vcd.sh NETLIST OUT_VCD OUT_LOG"
    exit 2
fi
NETLIST=$(realpath -m "$1")
OUT_VCD=$(realpath -m "$2")
OUT_LOG=$(realpath -m "$3")
cd "$(dirname "$0")/../.."
WORK=${CHECKS_BUILD:-build/checks}/workload_vcd
SCRIPTS=signoff/scripts

# INPUTS
# Icarus cannot compile the bench (unpacked structs, foreach over queues), so Verilator is the only simulator.
for tool in verilator python3; do
    command -v "$tool" >/dev/null || { echo "workload_vcd: FAIL missing tool $tool"; exit 1; }
done
DESIGN_JSON=${DESIGN_JSON:-design.json}
[ -s "$DESIGN_JSON" ] || { echo "workload_vcd: FAIL missing input $DESIGN_JSON"; exit 1; }
BENCH=$(python3 -c 'import json; print(" ".join(json.load(open("'"$DESIGN_JSON"'"))["bench"]["files"]))')
DATA=$(python3 -c 'import json; print(" ".join(json.load(open("'"$DESIGN_JSON"'"))["bench"]["data"]))')
PERIOD_NS=$(python3 -c 'import json; print(json.load(open("'"$DESIGN_JSON"'"))["clocks"][0]["period_ns"])')
MACROS="sim/macros/fakeram_256x64.v sim/macros/fakeregfile_128x64.v"
for input in "$NETLIST" $BENCH $MACROS $SCRIPTS/kit_models.py $SCRIPTS/workload_vcd_cells.py $SCRIPTS/workload_vcd_dump.sv \
    $SCRIPTS/workload_vcd_icg_tb.sv; do
    [ -s "$input" ] || { echo "workload_vcd: FAIL missing input $input"; exit 1; }
done
for folder in $DATA; do
    [ -d "$folder" ] || { echo "workload_vcd: FAIL missing input $folder"; exit 1; }
done
rm -rf "$WORK"
mkdir -p "$WORK" "$(dirname "$OUT_VCD")" "$(dirname "$OUT_LOG")"
rm -f "$OUT_VCD" "$OUT_LOG"
trap 'rm -f "$OUT_VCD.part"' EXIT

# CELL MODELS
python3 $SCRIPTS/kit_models.py "$WORK/kit_cells.v"
python3 $SCRIPTS/workload_vcd_cells.py "$WORK/kit_cells.v" "$WORK/cells.v"
VERILATOR="verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS OPT_FAST=-O1"

# CLOCK GATE CHECK
# Gated flops are only right if the ICG model holds its enable through the high phase under Verilator's
# scheduling, so the models are tried on a small bench before the long build.
$VERILATOR --top-module workload_vcd_icg_tb --Mdir "$WORK/icg" -o icg_tb \
    "$WORK/cells.v" $SCRIPTS/workload_vcd_icg_tb.sv > "$WORK/icg_build.log" 2>&1 ||
    { tail -n 20 "$WORK/icg_build.log"; echo "workload_vcd: FAIL the clock gate bench does not build"; exit 1; }
timeout 60 "$WORK/icg/icg_tb" > "$WORK/icg.log" 2>&1 ||
    { tail -n 20 "$WORK/icg.log"; echo "workload_vcd: FAIL the clock gate bench stopped"; exit 1; }
if [ "$(grep -v '^- ' "$WORK/icg.log" | tail -n 1)" != "ICG CHECK PASS" ]; then
    grep "^ERROR" "$WORK/icg.log" | head -n 10 || true
    echo "workload_vcd: FAIL the ICG model does not gate like a latch (log in $WORK/icg.log)"
    exit 1
fi
echo "workload_vcd: ICG model gates whole pulses on the enable held from the low phase"

# TRACE SELECTION
# OpenSTA's read_vcd annotates instance pins, so the trace holds the dut's nets and the ports of every
# cell and macro, and nothing inside them. The bench's own signals are left out, but the line of its dut
# instance is kept on, because tracing off a file also turns it off for the instances declared there.
# Most netlist nets are named _NNNNN_, which Verilator leaves out of a trace unless told otherwise.
DUT_LINES=$(grep -HnE '^\s*pia\s+dut\b' $BENCH || true)
[ "$(echo "$DUT_LINES" | grep -c .)" = 1 ] ||
    { echo "workload_vcd: FAIL expected one 'pia dut' instance in $BENCH"; exit 1; }
DUT_FILE=$(echo "$DUT_LINES" | cut -d: -f1)
DUT_LINE=$(echo "$DUT_LINES" | cut -d: -f2)
{
    echo '`verilator_config'
    for file in "$WORK/cells.v" $MACROS $BENCH $SCRIPTS/workload_vcd_dump.sv; do
        echo "tracing_off -file \"$file\""
    done
    echo "tracing_on -file \"$DUT_FILE\" -lines $DUT_LINE"
    awk -v file="$WORK/cells.v" '/^module .*_ASAP7_75t_/ {cell = 1} /^endmodule/ {cell = 0}
        cell && /^[ \t]*(input|output)[ \t]/ {printf "tracing_on -file \"%s\" -lines %d\n", file, NR}' "$WORK/cells.v"
    for file in $MACROS; do
        awk -v file="$file" '/^[ \t]*(input|output)[ \t]/ {printf "tracing_on -file \"%s\" -lines %d\n", file, NR}' "$file"
    done
} > "$WORK/trace.vlt"

# BUILD
/usr/bin/time -f "%e %M" -o "$WORK/build.time" \
    $VERILATOR --trace-vcd --trace-underscore --top-module pia_tb --Mdir "$WORK/obj" -o pia_tb \
    "$WORK/trace.vlt" "$WORK/cells.v" $MACROS "$NETLIST" $BENCH $SCRIPTS/workload_vcd_dump.sv \
    > "$WORK/build.log" 2>&1 ||
    { tail -n 20 "$WORK/build.log"; echo "workload_vcd: FAIL the netlist and bench do not build"; exit 1; }
read -r build_seconds build_kb < "$WORK/build.time"
echo "workload_vcd: build $build_seconds s, peak $((build_kb / 1024)) MB"

# RUN
/usr/bin/time -f "%e %M" -o "$WORK/run.time" timeout 1800 \
    "$WORK/obj/pia_tb" +test=workload +period_ns="$PERIOD_NS" +vcd="$OUT_VCD.part" > "$OUT_LOG" 2>&1 ||
    { tail -n 20 "$OUT_LOG"; echo "workload_vcd: FAIL the simulation stopped"; exit 1; }
read -r run_seconds run_kb < "$WORK/run.time"
echo "workload_vcd: run $run_seconds s, peak $((run_kb / 1024)) MB"
grep -E "^(ERROR|FIGURE|SUMMARY)" "$OUT_LOG" | head -n 20 || true
if [ "$(grep -v '^- ' "$OUT_LOG" | tail -n 1)" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$OUT_LOG"; then
    echo "workload_vcd: FAIL the workload does not pass on $NETLIST (log in $OUT_LOG)"
    exit 1
fi
for name in load_start_ns load_end_ns idle_start_ns idle_end_ns; do
    grep -Eq "^FIGURE $name [0-9]+$" "$OUT_LOG" ||
        { echo "workload_vcd: FAIL $OUT_LOG has no line FIGURE $name"; exit 1; }
done
[ -s "$OUT_VCD.part" ] || { echo "workload_vcd: FAIL the simulation wrote no VCD"; exit 1; }
mv "$OUT_VCD.part" "$OUT_VCD"
echo "workload_vcd: PASS, $(du -m "$OUT_VCD" | cut -f1) MB written to $OUT_VCD"
