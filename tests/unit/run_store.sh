#!/usr/bin/env bash
# Particle store, cell walker and running minimum unit tests

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/store/unit}
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$build"

store_rtl=(
    "$root/rtl/particle_store.v"
    "$root/rtl/store_alloc.v"
    "$root/rtl/sram_state.v"
    "$root/rtl/sram_time.v"
    "$root/rtl/sram_cells.v"
    "$root/rtl/clock_gate.v"
)
store_models=(
    "$root/tb/models/fakeram_256x128.v"
    "$root/tb/models/fakeram7_256x32.v"
    "$root/tb/models/fakeram7_256x34.v"
    "$root/tb/models/ICGx1_ASAP7_75t_R.v"
)
walker_rtl=(
    "$root/rtl/cell_walker.v"
    "$root/rtl/walker_neighbour.v"
    "$root/rtl/walker_slots.v"
)
min_rtl=(
    "$root/rtl/event_min.v"
    "$root/rtl/min_fifo.v"
)
benches=(
    "$root/tb/unit/particle_store_tb.v"
    "$root/tb/unit/cell_walker_tb.v"
    "$root/tb/unit/event_min_tb.v"
)

# Stop on a missing source
for file in "${store_rtl[@]}" "${store_models[@]}" "${walker_rtl[@]}" "${min_rtl[@]}" "${benches[@]}"; do
    if [ ! -f "$file" ]; then
        echo "FAIL run_store: missing $file"
        exit 1
    fi
done

# Lint each unit; unused bits of sign tests and cell words are expected
lint() {
    local top=$1
    shift
    echo "run_store: verilator lint $top"
    verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module "$top" "$@"
}

lint particle_store "${store_rtl[@]}" "${store_models[@]}"
lint cell_walker "${walker_rtl[@]}"
lint event_min "${min_rtl[@]}"

# Read each unit in yosys with the macros and the ICG as black boxes
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
cells="read_liberty -lib $platform/lib/NLDM/fakeram_256x128.lib; read_liberty -lib $platform/lib/NLDM/fakeram7_256x32.lib; read_liberty -lib $platform/lib/NLDM/fakeram7_256x34.lib; read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"

read_unit() {
    local top=$1
    shift
    echo "run_store: yosys read_verilog $top"
    yosys -q -p "$cells; read_verilog -sv $*; hierarchy -check -top $top" \
        > "$build/${top}_read.log" 2>&1 || { cat "$build/${top}_read.log"; echo "FAIL run_store: read_verilog $top"; exit 1; }
    echo "run_store: yosys read_slang $top"
    yosys -q -p "$cells; read_slang $* --top $top; hierarchy -check -top $top" \
        > "$build/${top}_slang.log" 2>&1 || { cat "$build/${top}_slang.log"; echo "FAIL run_store: read_slang $top"; exit 1; }
}

read_unit particle_store "${store_rtl[@]}"
read_unit cell_walker "${walker_rtl[@]}"
read_unit event_min "${min_rtl[@]}"

# Run one simulation and require its pass line
simulate() {
    local name=$1
    local image=$2
    shift 2
    echo "run_store: icarus $name $*"
    vvp -n "$image" "$@" | tee "$build/$name.log"
    if grep -q "^ERROR" "$build/$name.log" || ! grep -q "^PASS" "$build/$name.log"; then
        grep -m 20 "^ERROR\|^FAIL" "$build/$name.log" || true
        echo "FAIL run_store: $name, see $build/$name.log"
        exit 1
    fi
}

compile() {
    local image=$1
    shift
    iverilog -g2005 -o "$image" "$@" 2> "$build/compile.log" \
        || { cat "$build/compile.log"; echo "FAIL run_store: iverilog"; exit 1; }
}

compile "$build/particle_store_tb.vvp" "$root/tb/unit/particle_store_tb.v" "${store_rtl[@]}" "${store_models[@]}"
compile "$build/cell_walker_tb.vvp" "$root/tb/unit/cell_walker_tb.v" "${walker_rtl[@]}"
compile "$build/event_min_tb.vvp" "$root/tb/unit/event_min_tb.v" "${min_rtl[@]}"

for seed in $seeds; do
    simulate "particle_store_$seed" "$build/particle_store_tb.vvp" +seed=$seed
    simulate "cell_walker_$seed" "$build/cell_walker_tb.vvp" +seed=$seed
    simulate "event_min_$seed" "$build/event_min_tb.vvp" +seed=$seed
done

# The same-tick checks of the running minimum must fail on a local-only
# stream and on a tie broken by one tick
for broken in shared tie; do
    echo "run_store: icarus event_min +break=$broken, expecting failure"
    vvp -n "$build/event_min_tb.vvp" +seed=1 +cycles=2000 +break=$broken > "$build/event_min_break_$broken.log"
    if ! grep -q "^FAIL event_min_tb" "$build/event_min_break_$broken.log"; then
        echo "FAIL run_store: event_min passed with +break=$broken"
        exit 1
    fi
    grep -m 2 "^ERROR: directed" "$build/event_min_break_$broken.log"
done

# Plant a fault in each macro type and expect its two fail bits
for macro in fakeram_256x128 fakeram7_256x32 fakeram7_256x34; do
    simulate "particle_store_bist_$macro" "$build/particle_store_tb.vvp" +bist_only +sram_fault=$macro
done

echo "PASS run_store"
