#!/bin/bash
# Peripheral unit tests

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/periph"
kit_cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
kit_libs=/opt/orfs/flow/platforms/asap7/lib/NLDM
failures=0

mkdir -p "$build"
cd "$root"

# Check that every input exists
sources="rtl/clock_gate.v rtl/sync_bit.v rtl/reset_sync.v
rtl/sram_state.v rtl/sram_time.v rtl/sram_cells.v rtl/sram_queue.v
rtl/mesh_port.v rtl/mesh_fifo.v rtl/config_ring.v rtl/ring_core_registers.v rtl/bist_controller.v
tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v
tb/models/fakeram7_256x34.v tb/models/fakeregfile_32x46.v
tb/unit/periph_sram_tb.v tb/unit/periph_mesh_tb.v tb/unit/periph_ring_tb.v tb/unit/periph_bist_tb.v
$kit_cells $kit_libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
for file in $sources; do
    if [ ! -f "$file" ]; then
        echo "FAIL missing input $file"
        exit 1
    fi
done

pass() {
    echo "PASS $1"
}

fail() {
    echo "FAIL $1"
    failures=$((failures + 1))
}

# Lint each module with Verilator
models="tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v tb/models/fakeram7_256x34.v tb/models/fakeregfile_32x46.v"
lint() {
    local top=$1
    shift
    if verilator --lint-only -Wall --top-module "$top" "$@" > "$build/lint_$top.log" 2>&1; then
        pass "verilator lint $top"
    else
        fail "verilator lint $top (see $build/lint_$top.log)"
    fi
}

echo "== Verilator lint"
lint clock_gate rtl/clock_gate.v tb/models/ICGx1_ASAP7_75t_R.v
lint sync_bit rtl/sync_bit.v
lint reset_sync rtl/reset_sync.v
for wrapper in sram_state sram_time sram_cells sram_queue; do
    lint $wrapper rtl/$wrapper.v rtl/clock_gate.v $models
done
lint mesh_port rtl/mesh_port.v rtl/mesh_fifo.v
lint config_ring rtl/config_ring.v rtl/ring_core_registers.v rtl/sync_bit.v
lint bist_controller rtl/bist_controller.v
for model in $models; do
    lint "$(basename "$model" .v)" "$model"
done

# Read the RTL in Yosys with both front ends, macros and cells as black boxes
echo "== Yosys read"
rtl_files="rtl/clock_gate.v rtl/sync_bit.v rtl/reset_sync.v rtl/sram_state.v rtl/sram_time.v rtl/sram_cells.v rtl/sram_queue.v rtl/mesh_port.v rtl/mesh_fifo.v rtl/config_ring.v rtl/ring_core_registers.v rtl/bist_controller.v"
liberty="read_liberty -lib $kit_libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $kit_libs/fakeram_256x128.lib $kit_libs/fakeram7_256x32.lib $kit_libs/fakeram7_256x34.lib $kit_libs/fakeregfile_32x46.lib"
for top in sram_state sram_time sram_cells sram_queue mesh_port config_ring bist_controller reset_sync; do
    if yosys -q -p "$liberty; read_verilog -sv $rtl_files; hierarchy -check -top $top" > "$build/yosys_$top.log" 2>&1; then
        pass "yosys read_verilog $top"
    else
        fail "yosys read_verilog $top (see $build/yosys_$top.log)"
    fi
    if yosys -q -p "$liberty; read_slang $rtl_files --top $top; hierarchy -check -top $top" > "$build/slang_$top.log" 2>&1; then
        pass "yosys read_slang $top"
    else
        fail "yosys read_slang $top (see $build/slang_$top.log)"
    fi
done

# Run a simulation and require its PASS line
simulate() {
    local label=$1
    local expect=$2
    shift 2
    local log="$build/sim_${label}.log"
    "$@" > "$log" 2>&1
    if grep -q "^PASS" "$log" && ! grep -q "^FAIL" "$log"; then
        result=PASS
    else
        result=FAIL
    fi
    if [ "$result" = "$expect" ]; then
        pass "$label"
    else
        fail "$label (see $log)"
    fi
}

compile() {
    local image=$1
    shift
    if ! iverilog -g2005 -o "$build/$image" "$@" > "$build/$image.log" 2>&1; then
        grep -v "sorry: ifnone" "$build/$image.log"
        fail "compile $image"
        return 1
    fi
}

echo "== SRAM wrappers, kit clock gate"
if compile sram.vvp tb/unit/periph_sram_tb.v rtl/sram_*.v rtl/clock_gate.v tb/models/fake*.v "$kit_cells"; then
    simulate sram_clean PASS vvp -n "$build/sram.vvp"
    for macro in fakeram_256x128 fakeram7_256x32 fakeram7_256x34 fakeregfile_32x46; do
        simulate "sram_fault_$macro" PASS vvp -n "$build/sram.vvp" +sram_fault=$macro
    done
fi

echo "== SRAM wrappers, Verilator with the clock gate model"
if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module periph_sram_tb \
        -Mdir "$build/verilator_sram" $root/tb/unit/periph_sram_tb.v $root/rtl/sram_*.v \
        $root/rtl/clock_gate.v $root/tb/models/*.v > "$build/verilator_sram.log" 2>&1; then
    simulate sram_verilator PASS "$build/verilator_sram/Vperiph_sram_tb" +sram_fault=fakeram7_256x34
else
    fail "verilator build of periph_sram_tb (see $build/verilator_sram.log)"
fi

echo "== Mesh port"
if compile mesh.vvp tb/unit/periph_mesh_tb.v rtl/mesh_port.v rtl/mesh_fifo.v; then
    for seed in 1 2 3; do
        simulate "mesh_seed_$seed" PASS vvp -n "$build/mesh.vvp" +seed=$seed
    done
fi

echo "== Configuration ring"
if compile ring.vvp tb/unit/periph_ring_tb.v rtl/config_ring.v rtl/ring_core_registers.v rtl/sync_bit.v rtl/reset_sync.v; then
    simulate ring PASS vvp -n "$build/ring.vvp"
fi

echo "== BIST controller"
if compile bist.vvp tb/unit/periph_bist_tb.v rtl/bist_controller.v rtl/sram_*.v rtl/clock_gate.v tb/models/*.v; then
    simulate bist_clean PASS vvp -n "$build/bist.vvp"
    for macro in fakeram_256x128 fakeram7_256x32 fakeram7_256x34 fakeregfile_32x46; do
        simulate "bist_fault_$macro" PASS vvp -n "$build/bist.vvp" +sram_fault=$macro
    done
    simulate bist_fault_last_word PASS vvp -n "$build/bist.vvp" +sram_fault=fakeram_256x128 +sram_fault_address=255
    simulate bist_fault_last_read PASS vvp -n "$build/bist.vvp" +late_fault

    # Expect a clean pass despite a planted fault, which the bench must refuse
    simulate bist_negative_control FAIL vvp -n "$build/bist.vvp" +sram_fault=fakeram7_256x34 +expect_pass
fi

echo "== $failures failures"
if [ "$failures" -ne 0 ]; then
    exit 1
fi
