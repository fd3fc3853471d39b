#!/usr/bin/env bash
# Commit unit tests

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/commit/unit}
count=${COUNT:-4000}
seed=${SEED:-1}
mode=${1:-unit}
mkdir -p "$build"

# Whole engine on the small cases: run_commit.sh engine [case ...]
if [ "$mode" = engine ]; then
    shift
    cases=("$@")
    if [ ${#cases[@]} -eq 0 ]; then
        cases=(core_pair well_pair mirror horizon)
    fi
    bench="$root/tb/unit/commit_top_tb.v"
    for file in "$bench" "$root/rtl/dmd_engine.v"; do
        if [ ! -f "$file" ]; then
            echo "FAIL run_commit: missing $file"
            exit 1
        fi
    done

    echo "run_commit: icarus build of dmd_engine"
    iverilog -g2005 -o "$build/engine.vvp" -s commit_top_tb "$bench" "$root"/rtl/*.v "$root"/tb/models/*.v

    failed=0
    for name in "${cases[@]}"; do
        if [ ! -f "$root/tests/cases/$name.meta.hex" ]; then
            echo "FAIL run_commit: missing case $name"
            exit 1
        fi
        echo "run_commit: case $name"
        vvp -n "$build/engine.vvp" "+case=$root/tests/cases/$name" ${ENGINE_ARGS:-} > "$build/engine_$name.log" 2>&1 || true
        grep -E "HEAD_TIME [0-9]|EVENTS|ERRORS|SQUASHES|STALE_DROPS|differs|PASS|FAIL" "$build/engine_$name.log" || true
        if ! grep -q "^commit_top_tb: PASS" "$build/engine_$name.log"; then
            failed=$((failed + 1))
        fi
    done
    if [ $failed -ne 0 ]; then
        echo "FAIL run_commit: $failed of ${#cases[@]} engine cases"
        exit 1
    fi
    echo "PASS run_commit engine"
    exit 0
fi

datapath=(
    "$root/rtl/commit_datapath.v"
    "$root/rtl/commit_lane_total.v"
    "$root/rtl/commit_dp_multiply.v"
    "$root/rtl/commit_isqrt.v"
    "$root/rtl/commit_isqrt_step.v"
    "$root/rtl/commit_divide.v"
    "$root/rtl/commit_divide_step.v"
    "$root/rtl/commit_writeback.v"
    "$root/rtl/commit_cell_class.v"
)
rtl=("$root/rtl/commit_unit.v" "${datapath[@]}")
bench="$root/tb/unit/commit_datapath_tb.v"
unit_bench="$root/tb/unit/commit_unit_tb.v"
vectors_script="$root/tests/unit/commit_vectors.py"

# Stop on a missing source
for file in "${rtl[@]}" "$bench" "$unit_bench" "$vectors_script" "$root/model/dmd_arith.py"; do
    if [ ! -f "$file" ]; then
        echo "FAIL run_commit: missing $file"
        exit 1
    fi
done

# Lint and read the RTL in every tool
echo "run_commit: verilator lint"
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY --top-module commit_unit "${rtl[@]}"

echo "run_commit: yosys read_verilog"
yosys -q -p "read_verilog -sv ${rtl[*]}; hierarchy -check -top commit_unit" \
    > "$build/yosys_read.log" 2>&1 || { cat "$build/yosys_read.log"; echo "FAIL run_commit: read_verilog"; exit 1; }

echo "run_commit: yosys read_slang"
yosys -q -p "read_slang ${rtl[*]} --top commit_unit; hierarchy -check -top commit_unit" \
    > "$build/slang_read.log" 2>&1 || { cat "$build/slang_read.log"; echo "FAIL run_commit: read_slang"; exit 1; }

# Datapath against the reference arithmetic
echo "run_commit: $count datapath vectors, seed $seed"
python3 "$vectors_script" "$build/datapath.hex" --count "$count" --seed "$seed"

echo "run_commit: icarus build"
iverilog -g2005 -o "$build/datapath.vvp" "$bench" "${datapath[@]}"

run_datapath() {
    local vectors=$1
    local log=$2
    vvp -n "$build/datapath.vvp" "+vectors=$vectors" | tee "$log" | grep -v "^  "
}

run_datapath "$build/datapath.hex" "$build/datapath.log"
if ! grep -q "^commit_datapath_tb: PASS" "$build/datapath.log"; then
    echo "FAIL run_commit: datapath, see $build/datapath.log"
    exit 1
fi

# The bench must fail on one wrong expected bit and on a missing file
echo "run_commit: check that the bench fails on a bad vector"
python3 "$vectors_script" "$build/corrupt.hex" --count 40 --seed "$seed" --corrupt 17
run_datapath "$build/corrupt.hex" "$build/corrupt.log" > /dev/null
if ! grep -q "^commit_datapath_tb: FAIL, 1 of 40" "$build/corrupt.log"; then
    echo "FAIL run_commit: a corrupted vector was not caught"
    exit 1
fi
run_datapath "$build/missing.hex" "$build/missing.log" > /dev/null
if ! grep -q "^commit_datapath_tb: FAIL" "$build/missing.log"; then
    echo "FAIL run_commit: a missing vector file was not caught"
    exit 1
fi

# Case vectors, when they exist
cases="$root/tests/cases/commit_vectors.hex"
if [ -f "$cases" ]; then
    echo "run_commit: case vectors"
    python3 "$vectors_script" "$build/cases.hex" --convert "$cases"
    run_datapath "$build/cases.hex" "$build/cases.log"
    if ! grep -q "^commit_datapath_tb: PASS" "$build/cases.log"; then
        echo "FAIL run_commit: case vectors, see $build/cases.log"
        exit 1
    fi
fi

# Events at one tick: the sequencer with its queue, banks and walks modelled
echo "run_commit: icarus build of the commit unit bench"
iverilog -g2005 -o "$build/commit_unit.vvp" "$unit_bench" "${rtl[@]}"
vvp -n "$build/commit_unit.vvp" > "$build/commit_unit.log"
grep "^commit_unit_tb\|^ERROR" "$build/commit_unit.log"
if ! grep -q "^PASS commit_unit_tb" "$build/commit_unit.log"; then
    echo "FAIL run_commit: commit unit, see $build/commit_unit.log"
    exit 1
fi

# Each same-tick check must fail when its input is broken: no tie bit (a),
# a time word before the tick (b), a local entry (c), a pair that was not
# committed (mirror), a mirror entry without its tie (untied)
for broken in a b c mirror untied; do
    echo "run_commit: commit unit with +break=$broken, expecting failure"
    vvp -n "$build/commit_unit.vvp" +break=$broken > "$build/commit_unit_break_$broken.log"
    if ! grep -q "^FAIL commit_unit_tb" "$build/commit_unit_break_$broken.log"; then
        echo "FAIL run_commit: the commit unit bench passed with +break=$broken"
        exit 1
    fi
    grep -m 1 "^ERROR" "$build/commit_unit_break_$broken.log"
done

echo "PASS run_commit"
