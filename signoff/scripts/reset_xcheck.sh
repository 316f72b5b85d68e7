#!/usr/bin/env bash
set -euo pipefail

if [ $# -gt 1 ]; then
    echo "usage: reset_xcheck.sh [NETLIST]"
    exit 2
fi
cd "$(dirname "$0")/../.."
NETLIST=${1:-}
WORK=${CHECKS_BUILD:-build/checks}/reset_xcheck
SCRIPTS=signoff/scripts
MACROS="sim/macros/fakeram_256x64.v sim/macros/fakeregfile_128x64.v"

for tool in iverilog vvp yosys python3; do
    command -v "$tool" >/dev/null || { echo "reset_xcheck: FAIL missing tool $tool"; exit 1; }
done
DESIGN_JSON=${DESIGN_JSON:-design.json}
[ -s "$DESIGN_JSON" ] || { echo "reset_xcheck: FAIL missing input $DESIGN_JSON"; exit 1; }
RTL=$(python3 -c 'import json; print(" ".join(json.load(open("'"$DESIGN_JSON"'"))["files"]))')
for input in $RTL $MACROS $SCRIPTS/reset_xcheck_tb.sv ${NETLIST:+"$NETLIST"}; do
    [ -s "$input" ] || { echo "reset_xcheck: FAIL missing input $input"; exit 1; }
done
rm -rf "$WORK"
mkdir -p "$WORK"
python3 $SCRIPTS/kit_models.py "$WORK/cells.v"

# RTL ELABORATION
# Icarus cannot elaborate some of the RTL's SystemVerilog (genvar port selects, enum casts), so Yosys writes
# it out as plain Verilog first. Its muxes pass an unknown select on as X, which is more pessimistic than
# an if statement in the RTL.
LIBS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
yosys -q -l "$WORK/elaborate.log" -p "read_liberty -lib $LIBS/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib \
    $LIBS/fakeram_256x64.lib $LIBS/fakeregfile_128x64.lib; \
    read_slang --threads 4 --top pia --ignore-assertions \
    --blackboxed-module fakeram_256x64 --blackboxed-module fakeregfile_128x64 $RTL; \
    hierarchy -check -top pia; proc; opt_clean; write_verilog -noattr $WORK/pia_rtl.v" > /dev/null 2>&1 ||
    { tail -n 20 "$WORK/elaborate.log"; echo "reset_xcheck: FAIL the RTL does not elaborate"; exit 1; }

run() {
    local name=$1
    shift
    iverilog -g2012 -o "$WORK/$name.vvp" -s reset_xcheck_tb "$WORK/cells.v" $MACROS "$@" \
        $SCRIPTS/reset_xcheck_tb.sv > "$WORK/$name.build.log" 2>&1 ||
        { tail -n 20 "$WORK/$name.build.log"; echo "reset_xcheck: FAIL $name does not build"; return 1; }
    timeout 1800 vvp -n "$WORK/$name.vvp" > "$WORK/$name.log" 2>&1 ||
        { tail -n 20 "$WORK/$name.log"; echo "reset_xcheck: FAIL $name simulation stopped"; return 1; }
    grep -E "^(UNKNOWN|FIGURE)" "$WORK/$name.log" | head -n 40 || true
    if [ "$(grep -v '\$finish called' "$WORK/$name.log" | tail -n 1)" != "RESET XCHECK PASS" ]; then
        echo "reset_xcheck: FAIL $name (log in $WORK/$name.log)"
        return 1
    fi
    echo "reset_xcheck: PASS $name"
}

# RUNS
status=0
run rtl "$WORK/pia_rtl.v" || status=1
if [ -n "$NETLIST" ]; then
    run netlist "$NETLIST" || status=1
fi
exit $status
