#!/usr/bin/env bash
# Build and run the dmd_engine testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
folder=${BENCH_FOLDER:-build/bench}
mkdir -p "$folder"

# Build the RTL, the macro models and the bench with four make jobs
echo "building the testbench in $folder"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
    --top-module dmd_engine_tb --Mdir "$folder/obj" -o bench -j 4 \
    -CFLAGS -O1 rtl/*.v tb/models/*.v tb/macro_port_monitor.v tb/commit_timing_monitor.v tb/dmd_engine_tb.v $(ls tb/tb_*.v 2>/dev/null || true) \
    > "$folder/build.log" 2>&1 || { tail -20 "$folder/build.log"; exit 1; }

# Run every plusargs entry of design.json, four at a time (Verilator's own report lines start with "- ")
python3 -c 'import json; [print(entry) for entry in json.load(open("design.json"))["bench"]["plusargs"]]' \
    > "$folder/runs.txt"
echo "running $(wc -l < "$folder/runs.txt") runs"
run_one() {
    name=$(echo "$1" | tr -d '+' | tr ' ' ',')
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$2/obj/bench" +verilator+seed+1 $1 +period_ns=1.111 > "$2/$name.log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    printf '%-44s %6.1f s  %s\n' "$name" "$seconds" "$(grep -v '^- ' "$2/$name.log" | tail -1)"
}
export -f run_one
xargs -P 4 -I{} bash -c 'run_one "$@"' _ {} "$folder" < "$folder/runs.txt"

# Fail unless every run passed
failed=0
while read -r entry; do
    name=$(echo "$entry" | tr -d '+' | tr ' ' ',')
    [ "$(grep -v '^- ' "$folder/$name.log" | tail -1)" = "BENCH PASS" ] || failed=$((failed + 1))
done < "$folder/runs.txt"
echo "$failed of $(wc -l < "$folder/runs.txt") runs failed"
[ "$failed" -eq 0 ]
