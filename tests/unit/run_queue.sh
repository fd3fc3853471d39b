#!/usr/bin/env bash
# Event queue unit test

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/queue/unit}
seed=${SEED:-1}
mkdir -p "$build"

rtl=(
    "$root/rtl/event_queue.v"
    "$root/rtl/queue_node.v"
    "$root/rtl/sram_queue.v"
    "$root/rtl/clock_gate.v"
)
models=(
    "$root/tb/models/fakeregfile_32x46.v"
    "$root/tb/models/ICGx1_ASAP7_75t_R.v"
)
bench="$root/tb/unit/event_queue_tb.v"

# Stop on a missing source
for file in "${rtl[@]}" "${models[@]}" "$bench"; do
    if [ ! -f "$file" ]; then
        echo "FAIL run_queue: missing $file"
        exit 1
    fi
done

# Lint the RTL
echo "run_queue: verilator lint"
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module event_queue \
    "${rtl[@]}" "${models[@]}"

# Read the RTL in yosys with the macro and clock gate cells as black boxes
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
cells="read_liberty -lib $platform/lib/NLDM/fakeregfile_32x46.lib; read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"

echo "run_queue: yosys read_verilog"
yosys -q -p "$cells; read_verilog -sv ${rtl[*]}; hierarchy -check -top event_queue -chparam QUEUE_NODES 16" \
    > "$build/yosys_read.log" 2>&1 || { cat "$build/yosys_read.log"; echo "FAIL run_queue: read_verilog"; exit 1; }

echo "run_queue: yosys read_slang"
yosys -q -p "$cells; read_slang ${rtl[*]} --top event_queue; hierarchy -check -top event_queue" \
    > "$build/slang_read.log" 2>&1 || { cat "$build/slang_read.log"; echo "FAIL run_queue: read_slang"; exit 1; }

# Run one simulation and require its pass line
check_log() {
    local log=$1
    local nodes=$2
    if grep -q "^ERROR" "$log" || ! grep -q "^PASS event_queue_tb $nodes nodes" "$log"; then
        grep -m 20 "^ERROR\|^FAIL" "$log" || true
        echo "FAIL run_queue: $nodes nodes, see $log"
        exit 1
    fi
}

for nodes in 12 16 18; do
    echo "run_queue: verilator, $nodes nodes"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
        --top-module event_queue_tb -GQUEUE_NODES=$nodes -Mdir "$build/verilator_$nodes" \
        "$bench" "${rtl[@]}" "${models[@]}" > "$build/verilator_$nodes.build.log" 2>&1 \
        || { tail -20 "$build/verilator_$nodes.build.log"; echo "FAIL run_queue: verilator build"; exit 1; }
    "$build/verilator_$nodes/Vevent_queue_tb" +seed=$seed | tee "$build/verilator_$nodes.log"
    check_log "$build/verilator_$nodes.log" $nodes
done

# Repeat a shorter run in Icarus for four-state behaviour
echo "run_queue: icarus, 12 nodes"
iverilog -g2005 -o "$build/icarus_12.vvp" -s event_queue_tb \
    -P event_queue_tb.QUEUE_NODES=12 -P event_queue_tb.OPERATIONS=1000 \
    "$bench" "${rtl[@]}" "${models[@]}" 2> "$build/icarus_12.build.log" \
    || { cat "$build/icarus_12.build.log"; echo "FAIL run_queue: iverilog"; exit 1; }
vvp -n "$build/icarus_12.vvp" +seed=$seed | tee "$build/icarus_12.log"
check_log "$build/icarus_12.log" 12

echo "PASS run_queue"
