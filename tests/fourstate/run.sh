#!/usr/bin/env bash
# Four-state reset simulation of dmd_engine
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
netlist=${1:-}
folder=${FOURSTATE_FOLDER:-build/checks/fourstate}
seconds=${FOURSTATE_SECONDS:-900}

fail() {
    echo "fourstate: FAIL $*"
    exit 1
}

# Check the tools
for tool in iverilog vvp python3 timeout; do
    command -v "$tool" > /dev/null || fail "missing tool $tool"
done

# Collect the sources
models=(tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v tb/models/fakeram7_256x34.v tb/models/fakeregfile_32x46.v)
mkdir -p "$folder"
python3 tests/scan/kit_cells.py "$folder/kit_cells.v" > "$folder/kit_cells.log" || { cat "$folder/kit_cells.log"; fail "cannot prepare the kit's cell models"; }
if [ -n "$netlist" ]; then
    [ -f "$netlist" ] || fail "missing netlist $netlist"
    sources=("$netlist" "${models[@]}")
    label=$(basename "$netlist" .v)
    dump_depth=${FOURSTATE_DUMP_DEPTH:-1}
else
    mapfile -t sources < <(ls rtl/*.v)
    [ "${#sources[@]}" -gt 0 ] || fail "no RTL in rtl/"
    [ -f rtl/dmd_engine.v ] || fail "missing rtl/dmd_engine.v"
    sources+=("${models[@]}")
    label=rtl
    dump_depth=${FOURSTATE_DUMP_DEPTH:-0}
fi
for file in "${sources[@]}" tests/fourstate/tb_fourstate.v; do
    [ -f "$file" ] || fail "missing input $file"
done

# Compile with the kit's cell models
echo "fourstate: compiling the $label (${#sources[@]} files) in $folder"
if ! iverilog -g2012 -o "$folder/$label.vvp" -s tb_fourstate \
        tests/fourstate/tb_fourstate.v "${sources[@]}" "$folder/kit_cells.v" > "$folder/$label.compile.log" 2>&1; then
    grep -m 20 -i "error\|unknown module" "$folder/$label.compile.log" || tail -20 "$folder/$label.compile.log"
    fail "the $label does not compile (see $folder/$label.compile.log)"
fi

# Run each order of the two resets
failed=0
for order in together core_last ring_last; do
    log="$folder/$label.$order.log"
    snapshot="$folder/$label.$order.vcd"
    rm -f "$snapshot"
    echo "fourstate: $label, resets $order"
    status=0
    timeout "$seconds" vvp -n "$folder/$label.vvp" +order="$order" +dump="$snapshot" +dump_depth=$dump_depth \
        > "$log" 2>&1 || status=$?
    grep "^fourstate:" "$log" | sed 's/^/  /'
    if [ "$status" -eq 124 ]; then
        echo "  timed out after $seconds s"
        failed=$((failed + 1))
    elif [ "$(grep -c '^FOURSTATE PASS$' "$log")" -eq 1 ] && [ "$status" -eq 0 ]; then
        echo "  pass"
    else
        grep -q "^FOURSTATE FAIL$" "$log" || echo "  no verdict from the simulation (exit $status)"
        if [ -f "$snapshot" ]; then
            python3 tests/fourstate/x_report.py "$snapshot" | sed 's/^/  /' || true
        fi
        failed=$((failed + 1))
    fi
done

[ "$failed" -eq 0 ] || fail "$failed of 3 reset orders left an unknown output ($label)"
echo "fourstate: PASS, no control output unknown after reset ($label)"
