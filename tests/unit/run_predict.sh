#!/bin/bash
# Prediction unit test
set -u

cd "$(dirname "$0")/../.."
BUILD=${BUILD:-build/predict}
PAIRS=${PAIRS:-20000}
SEED=${SEED:-2}
SIMULATOR=${SIMULATOR:-verilator}
mkdir -p "$BUILD"
SOURCES="rtl/predict_unit.v rtl/predict_crossing.v rtl/predict_discriminant.v rtl/predict_offset_product.v rtl/predict_square_rows.v rtl/predict_csa_tree.v rtl/predict_isqrt.v rtl/predict_divide.v rtl/predict_delay.v"

fail() {
    echo "run_predict: FAIL: $1"
    exit 1
}

# Lint
echo "run_predict: lint with verilator"
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module predict_unit $SOURCES || fail "verilator lint"
echo "run_predict: read with yosys"
yosys -q -p "read_verilog -sv $SOURCES; hierarchy -check -top predict_unit" || fail "yosys read_verilog"
yosys -q -p "read_slang $SOURCES --top predict_unit; hierarchy -check -top predict_unit" || fail "yosys read_slang"

# Vectors from the reference arithmetic
echo "run_predict: generate $PAIRS pairs, seed $SEED"
python3 tests/unit/gen_predict_vectors.py --pairs "$PAIRS" --seed "$SEED" "$BUILD/vectors.hex" || fail "vector generation"
python3 tests/unit/gen_predict_vectors.py --pairs 400 --seed 3 --corrupt "$BUILD/corrupt.hex" || fail "vector generation"

# Build the testbench
echo "run_predict: build with $SIMULATOR"
if [ "$SIMULATOR" = icarus ]; then
    iverilog -g2005 -o "$BUILD/predict_unit_tb.vvp" -s predict_unit_tb tb/unit/predict_unit_tb.v $SOURCES || fail "iverilog build"
    SIMULATE="vvp -n $BUILD/predict_unit_tb.vvp"
else
    verilator --binary -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module predict_unit_tb \
        --Mdir "$BUILD/obj" -o predict_unit_tb tb/unit/predict_unit_tb.v $SOURCES > "$BUILD/verilator_build.log" 2>&1 || fail "verilator build (see $BUILD/verilator_build.log)"
    SIMULATE="$BUILD/obj/predict_unit_tb"
fi

# Compare with the reference
echo "run_predict: simulate"
$SIMULATE +vectors="$BUILD/vectors.hex" | grep -v readmemh | tee "$BUILD/simulate.log"
grep -q "^PASS" "$BUILD/simulate.log" || fail "results differ from the reference"

# The bench must reject a wrong expected value and a missing file. With now
# below every walk no result is raised, so the corrupted time stays visible.
echo "run_predict: simulate with one corrupted expected time"
$SIMULATE +vectors="$BUILD/corrupt.hex" +now_below | grep -v readmemh > "$BUILD/corrupt.log"
grep "^predict_unit_tb: [0-9]* results" "$BUILD/corrupt.log"
grep -q "^FAIL" "$BUILD/corrupt.log" || fail "the corrupted vector was not detected"
echo "run_predict: simulate with a missing vector file"
$SIMULATE +vectors="$BUILD/missing.hex" 2>&1 | grep -v readmemh > "$BUILD/missing.log"
cat "$BUILD/missing.log" | head -2
grep -q "FAIL" "$BUILD/missing.log" || fail "a missing vector file was not detected"

echo "run_predict: PASS"
