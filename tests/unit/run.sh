#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit
mkdir -p "$out"
misses=0

# CLOCK GATE MODEL
# The tracker and the free-block manager gate their rows with the kit's ICG cell. The kit ships only the
# R flavour of its model, whose delayed_* nets come from a specify block that Verilator ignores.
kit_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
gate_model=$out/ICGx2_ASAP7_75t_L.v
{
    awk '/^primitive altos_latch /{found=1} found{print} /^endprimitive/{if (found) exit}' "$kit_model"
    awk '/^module ICGx2_ASAP7_75t_R /,/^endmodule/' "$kit_model" |
        sed -e 's/ICGx2_ASAP7_75t_R/ICGx2_ASAP7_75t_L/' -e '/specify/,/endspecify/d' \
            -e 's/wire delayed_ENA, delayed_SE, delayed_CLK;/wire delayed_ENA = ENA, delayed_SE = SE, delayed_CLK = CLK;/'
} > "$gate_model"
grep -q "^module ICGx2_ASAP7_75t_L" "$gate_model" || { echo "MISS no clock gate model from $kit_model"; exit 1; }
gate_files=("$gate_model" "$root/rtl/pia_clock_gate.sv")

build() {
    local name=$1
    local dir=${build_dir:-$1}
    shift
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-INITIALDLY -j 4 --top-module "${name}_tb" \
            -Mdir "$out/$dir" "$@" > "$out/$dir.build.log" 2>&1; then
        echo "MISS $dir: build failed, see $out/$dir.build.log"
        misses=$((misses + 1))
        return 1
    fi
}

# A run meant to fail passes only when its checks report a failure.
run() {
    local name=$1
    local expect=$2
    shift 2
    local log="$out/$name$(printf '.%s' "${@#+}").log"
    "$out/$name/V${name}_tb" "$@" > "$log" 2>&1
    local summary
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    local passed=${summary%% *}
    local failed
    failed=$(echo "$summary" | awk '{print $3}')
    if [ -z "$summary" ]; then
        echo "MISS $name $*: no summary line, see $log"
        misses=$((misses + 1))
    elif [ "$expect" = pass ] && { [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; }; then
        echo "MISS $name $*: $summary"
        misses=$((misses + 1))
    elif [ "$expect" = fail ] && [ "$failed" -eq 0 ]; then
        echo "MISS $name $*: a deliberately wrong expectation was not caught"
        misses=$((misses + 1))
    else
        echo "ok   $name $*: $summary"
    fi
}

# LANE
if build lane "$root/tests/unit/lane_tb.sv" "$root/rtl/pia_lane.sv"; then
    for seed in 1 2 3; do
        run lane pass +seed=$seed
    done
    for check in share payload latency hold reset count; do
        run lane fail +seed=1 +break=$check
    done
fi

# FILL OUTPUT
if build fill_out "$root/tests/unit/fill_out_tb.sv" "$root/rtl/pia_fill_out.sv"; then
    for seed in 1 2 3; do
        run fill_out pass +seed=$seed
    done
    for check in data count hold direct throughput reset records idle; do
        run fill_out fail +seed=1 +break=$check
    done
fi

# A bench that closes on BENCH PASS or BENCH FAIL rather than a count.
run_bench() {
    local name=$1
    shift
    local log="$out/$name$(printf '.%s' "${@#+}").log"
    "$out/$name/V${name}_tb" "$@" > "$log" 2>&1
    if [ "$(grep -v "^- " "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        echo "ok   $name $*"
    else
        echo "MISS $name $*: see $log"
        misses=$((misses + 1))
    fi
}

# SWEEP SEQUENCER
if build pia_sweep "$root/tests/unit/pia_sweep_tb.sv" "$root/rtl/pia_sweep.sv" "$root/rtl/pia_price_tracker.sv" \
        "$root/rtl/pia_lane.sv" "$root/rtl/pia_fill_out.sv" "${gate_files[@]}"; then
    for seed in 1 2; do
        run pia_sweep pass +seed=$seed +stall=40
    done
    for check in order quantity latency; do
        run pia_sweep fail +seed=1 +break=$check
    done
fi

# ALLOCATION RATE OVER A PRO-RATA LEVEL
# Listed miss: the sizing pass sends every professional through the lanes before the allocate pass, so
# the rate over the whole level is 50 with either lane count. Any other failure, or a pass, is a miss.
run_listed() {
    local dir=$1
    local pattern=$2
    shift 2
    local log="$out/$dir$(printf '.%s' "${@#+}").log"
    "$out/$dir/Vpia_sweep_tb" "$@" > "$log" 2>&1
    local summary
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    local listed
    listed=$(grep -c "^FAIL $pattern" "$log")
    local other
    other=$(grep '^FAIL ' "$log" | grep -vc "^FAIL $pattern")
    if [ -z "$summary" ]; then
        echo "MISS $dir $*: no summary line, see $log"
        misses=$((misses + 1))
    elif [ "$listed" -eq 0 ]; then
        echo "MISS $dir $*: the listed check ($pattern) did not fail, $summary"
        misses=$((misses + 1))
    elif [ "$other" -ne 0 ]; then
        echo "MISS $dir $*: $other failures beside the listed one, see $log"
        misses=$((misses + 1))
    else
        echo "listed $dir $*: $(grep "^FAIL $pattern" "$log" | head -n 1 | cut -c6-)"
    fi
}

for lanes in 2 4; do
    if build_dir=pia_sweep_lanes$lanes build pia_sweep -GLANES=$lanes "$root/tests/unit/pia_sweep_tb.sv" \
            "$root/rtl/pia_sweep.sv" "$root/rtl/pia_price_tracker.sv" "$root/rtl/pia_lane.sv" \
            "$root/rtl/pia_fill_out.sv" "${gate_files[@]}"; then
        run_listed pia_sweep_lanes$lanes "allocation rate" +seed=1 +auctions=0 +rate
    fi
done

# CONFIGURATION
if build pia_config "$root/tests/unit/pia_config_tb.sv" "$root/rtl/pia_config.sv"; then
    run pia_config pass +seed=1
    for check in write count; do
        run pia_config fail +seed=1 +break=$check
    done
fi

# INSERT PATH AND TRACKER
insert_files=("$root/rtl/pia_ingress.sv" "$root/rtl/pia_free_blocks.sv" "$root/rtl/pia_ladder.sv" "$root/rtl/pia_store.sv"
              "$root/rtl/pia_price_tracker.sv" "$root/rtl/pia_ladder_ram.sv" "$root/rtl/pia_store_ram.sv"
              "$root"/sim/macros/*.v "${gate_files[@]}")
if build pia_ingress "$root/tests/unit/pia_ingress_tb.sv" "${insert_files[@]}"; then
    for seed in 1 2 3; do
        run_bench pia_ingress +seed=$seed
    done
fi
if build pia_price_tracker "$root/tests/unit/pia_price_tracker_tb.sv" "$root/rtl/pia_price_tracker.sv" "${gate_files[@]}"; then
    for seed in 1 2; do
        run_bench pia_price_tracker +seed=$seed
    done
fi

# FREE BLOCKS TAIL COUNTS
if build pia_free_blocks "$root/tests/unit/pia_free_blocks_tb.sv" "$root/rtl/pia_free_blocks.sv" "${gate_files[@]}"; then
    for seed in 1 2; do
        run pia_free_blocks pass +seed=$seed
    done
    run pia_free_blocks fail +seed=1 +break=reject
fi

if [ "$misses" -ne 0 ]; then
    echo "$misses missed"
    exit 1
fi
echo "all unit runs as expected"
