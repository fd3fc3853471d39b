#!/usr/bin/env bash
# Scan chain trace and shift simulation
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
netlist=${1:-build/flow/results/asap7/dmd_engine/base/6_final.v}
folder=${SCAN_FOLDER:-build/checks/scan}
seconds=${SCAN_SECONDS:-1800}

fail() {
    echo "scan: FAIL $*"
    exit 1
}

# Check the tools and inputs
for tool in iverilog vvp python3 timeout; do
    command -v "$tool" > /dev/null || fail "missing tool $tool"
done
[ -f "$netlist" ] || fail "missing netlist $netlist"
models=(tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v tb/models/fakeram7_256x34.v tb/models/fakeregfile_32x46.v)
for file in "${models[@]}" tests/scan/tb_scan_shift.v tests/scan/trace_chains.py tests/scan/kit_cells.py; do
    [ -f "$file" ] || fail "missing input $file"
done
mkdir -p "$folder"

# Prepare the kit's cell models
python3 tests/scan/kit_cells.py "$folder/kit_cells.v" > "$folder/kit_cells.log" \
    || { cat "$folder/kit_cells.log"; fail "cannot prepare the kit's cell models"; }

# Trace every chain through the netlist
echo "scan: tracing the chains of $netlist"
python3 tests/scan/trace_chains.py "$netlist" --models "$folder/kit_cells.v" "${models[@]}" \
    --chains "$folder/chains.hex" | tee "$folder/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the chains do not trace (see $folder/trace.log)"

# Compile the netlist with the kit's cell models
echo "scan: compiling the netlist"
if ! iverilog -g2012 -o "$folder/scan.vvp" -s tb_scan_shift tests/scan/tb_scan_shift.v \
        "$netlist" "${models[@]}" "$folder/kit_cells.v" > "$folder/compile.log" 2>&1; then
    grep -m 20 -i "error\|unknown module" "$folder/compile.log" || tail -20 "$folder/compile.log"
    fail "the netlist does not compile (see $folder/compile.log)"
fi

# Shift a pattern through every chain
echo "scan: simulating the shift"
status=0
timeout "$seconds" vvp -n "$folder/scan.vvp" +chains="$folder/chains.hex" > "$folder/shift.log" 2>&1 || status=$?
grep "^scan:" "$folder/shift.log" || true
[ "$status" -ne 124 ] || fail "the simulation timed out after $seconds s"
[ "$status" -eq 0 ] || fail "the simulation stopped with exit $status (see $folder/shift.log)"
grep -q "^SCAN PASS$" "$folder/shift.log" || fail "a chain did not shift its traced length and inversion"
echo "scan: PASS, 16 chains shift as traced"
