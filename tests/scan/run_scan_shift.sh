#!/usr/bin/env bash
# Scan chain trace and shift simulation
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
design=${1:-build/flow/results/asap7/dmd_engine/base/6_final.v}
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
[ -f "$design" ] || fail "missing netlist or database $design"
models=(tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v tb/models/fakeram7_256x34.v tb/models/fakeregfile_32x46.v)
for file in "${models[@]}" tests/scan/tb_scan_shift.v tests/scan/trace_chains.py tests/scan/kit_cells.py \
        tests/scan/write_netlist.tcl; do
    [ -f "$file" ] || fail "missing input $file"
done
# Find the synchronizers in the RTL, unless the caller turns the rule off
# for a small netlist that has none (SCAN_SYNC_RULE=off)
sync_args=()
if [ "${SCAN_SYNC_RULE:-on}" = off ]; then
    echo "scan: synchronizer end rule off (SCAN_SYNC_RULE=off)"
else
    mapfile -t rtl < <(ls rtl/*.v)
    [ "${#rtl[@]}" -gt 0 ] || fail "no RTL in rtl/"
    sync_args=(--rtl "${rtl[@]}")
fi
mkdir -p "$folder"

# Write the netlist of a database
netlist=$design
if [[ "$design" == *.odb ]]; then
    command -v openroad > /dev/null || fail "missing tool openroad"
    netlist="$folder/$(basename "$design" .odb).v"
    echo "scan: writing the netlist of $design"
    ODB="$design" NETLIST="$netlist" timeout "$seconds" openroad -no_init -no_splash -exit \
        tests/scan/write_netlist.tcl > "$folder/netlist.log" 2>&1 \
        || { tail -5 "$folder/netlist.log"; fail "cannot write the netlist of $design"; }
    grep "^write_netlist:" "$folder/netlist.log" | sed 's/^/  /'
fi

# Prepare the kit's cell models
python3 tests/scan/kit_cells.py "$folder/kit_cells.v" > "$folder/kit_cells.log" \
    || { cat "$folder/kit_cells.log"; fail "cannot prepare the kit's cell models"; }

# Trace every chain through the netlist
echo "scan: tracing the chains of $netlist"
start=$SECONDS
status=0
timeout "$seconds" python3 tests/scan/trace_chains.py "$netlist" --models "$folder/kit_cells.v" "${models[@]}" \
    "${sync_args[@]}" --chains "$folder/chains.hex" > "$folder/trace.log" 2>&1 || status=$?
sed 's/^/  /' "$folder/trace.log"
echo "  traced in $((SECONDS - start)) s"
[ "$status" -eq 0 ] || fail "the chains do not trace or break a rule (see $folder/trace.log)"
grep -q "^trace_chains: PASS$" "$folder/trace.log" || fail "no verdict from the trace"

# Compile the netlist with the kit's cell models
echo "scan: compiling the netlist"
start=$SECONDS
if ! iverilog -g2012 -o "$folder/scan.vvp" -s tb_scan_shift tests/scan/tb_scan_shift.v \
        "$netlist" "${models[@]}" "$folder/kit_cells.v" > "$folder/compile.log" 2>&1; then
    grep -m 20 -i "error\|unknown module" "$folder/compile.log" || tail -20 "$folder/compile.log"
    fail "the netlist does not compile (see $folder/compile.log)"
fi
echo "  compiled in $((SECONDS - start)) s"

# Shift a pattern through every chain
echo "scan: simulating the shift"
start=$SECONDS
status=0
timeout "$seconds" vvp -n "$folder/scan.vvp" +chains="$folder/chains.hex" > "$folder/shift.log" 2>&1 || status=$?
grep "^scan:" "$folder/shift.log" | sed 's/^/  /' || true
echo "  simulated in $((SECONDS - start)) s"
[ "$status" -ne 124 ] || fail "the simulation timed out after $seconds s"
[ "$status" -eq 0 ] || fail "the simulation stopped with exit $status (see $folder/shift.log)"
grep -q "^SCAN PASS$" "$folder/shift.log" || fail "a chain did not shift its traced length and inversion"
echo "scan: PASS, 16 chains shift as traced"
