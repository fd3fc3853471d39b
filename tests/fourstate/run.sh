#!/usr/bin/env bash
# Four-state reset simulation of dmd_engine
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
design=${1:-}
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
netlist=""
if [ -n "$design" ]; then
    [ -f "$design" ] || fail "missing netlist or database $design"
    label=$(basename "$design")
    label=${label%.*}
    netlist=$design

    # Write the netlist of a database
    if [[ "$design" == *.odb ]]; then
        command -v openroad > /dev/null || fail "missing tool openroad"
        netlist="$folder/$label.v"
        echo "fourstate: writing the netlist of $design"
        ODB="$design" NETLIST="$netlist" timeout "$seconds" openroad -no_init -no_splash -exit \
            tests/scan/write_netlist.tcl > "$folder/$label.netlist.log" 2>&1 \
            || { tail -5 "$folder/$label.netlist.log"; fail "cannot write the netlist of $design"; }
        grep "^write_netlist:" "$folder/$label.netlist.log" | sed 's/^/  /'
    fi
    sources=("$netlist" "${models[@]}")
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

# Name the first unknown output's cause. The run is repeated with a dump
# from the start, because the state at the end of reset is needed.
diagnose() {
    local order=$1 log=$2 snapshot=$3
    local history="$folder/$label.$order.history.vcd"
    local outputs reset_end
    outputs=$(sed -n 's/^fourstate: FAIL \([a-z_]*\) is .*/\1/p' "$log" | sort -u)
    reset_end=$(sed -n 's/^fourstate: .*rst_n released at \([0-9.]*\) ns.*/\1/p' "$log" | sort -n | tail -1)
    if [ -z "$outputs" ] || [ -z "$reset_end" ]; then
        echo "  no failing output or reset time in $log to trace"
        return
    fi
    echo "  tracing ${outputs//$'\n'/, } in a dump from the start"
    rm -f "$history"
    timeout "$seconds" vvp -n "$folder/$label.vvp" +order="$order" +dump="$history" \
        +dump_depth=1 +dump_history > "$folder/$label.$order.history.log" 2>&1 || true
    local arguments=()
    for output in $outputs; do
        arguments+=(--output "$output")
    done
    local status=0
    timeout "$seconds" python3 tests/fourstate/x_cone.py "$netlist" "$history" \
        --models "$folder/kit_cells.v" "${models[@]}" "${arguments[@]}" \
        --reset-end "$(python3 -c "print($reset_end * 1000)")" > "$folder/$label.$order.cone.log" 2>&1 || status=$?
    sed 's/^/  /' "$folder/$label.$order.cone.log"

    # List the unknown registers instead when the file is not a structural netlist
    if [ "$status" -ne 0 ] && [ -f "$snapshot" ]; then
        python3 tests/fourstate/x_report.py "$snapshot" | sed 's/^/  /' || true
    fi
}

# Run each order of the two resets
failed=0
for order in together core_last ring_last; do
    log="$folder/$label.$order.log"
    snapshot="$folder/$label.$order.vcd"
    rm -f "$snapshot"
    echo "fourstate: $label, resets $order"
    status=0
    start=$SECONDS
    timeout "$seconds" vvp -n "$folder/$label.vvp" +order="$order" +dump="$snapshot" +dump_depth=$dump_depth \
        > "$log" 2>&1 || status=$?
    grep "^fourstate:" "$log" | sed 's/^/  /'
    echo "  $((SECONDS - start)) s"
    if [ "$status" -eq 124 ]; then
        echo "  timed out after $seconds s"
        failed=$((failed + 1))
    elif [ "$(grep -c '^FOURSTATE PASS$' "$log")" -eq 1 ] && [ "$status" -eq 0 ]; then
        echo "  pass"
    else
        grep -q "^FOURSTATE FAIL$" "$log" || echo "  no verdict from the simulation (exit $status)"
        if [ -n "$netlist" ] && [ "$failed" -eq 0 ]; then
            diagnose "$order" "$log" "$snapshot"
        elif [ -n "$netlist" ]; then
            echo "  state written to $snapshot, traced for the first failing order only"
        elif [ -f "$snapshot" ]; then
            python3 tests/fourstate/x_report.py "$snapshot" | sed 's/^/  /' || true
        fi
        failed=$((failed + 1))
    fi
done

[ "$failed" -eq 0 ] || fail "$failed of 3 reset orders left an unknown output ($label)"
echo "fourstate: PASS, no control output unknown after reset ($label)"
