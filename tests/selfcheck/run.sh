#!/usr/bin/env bash
# Self-check of the project's own check scripts
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
folder=build/checks/selfcheck
logs=$folder/logs
mkdir -p "$logs"
results=0

for tool in python3 openroad iverilog vvp timeout; do
    command -v "$tool" > /dev/null || { echo "selfcheck: FAIL missing tool $tool"; exit 1; }
done

# Run a command or shell function with a time limit
run() {
    if declare -F "$1" > /dev/null; then
        "$@"
    else
        timeout 1800 "$@"
    fi
}

# Run a check that must pass
expect_pass() {
    local name=$1
    shift
    if run "$@" > "$logs/$name.log" 2>&1; then
        echo "selfcheck: ok    $name passes"
    else
        echo "selfcheck: WRONG $name should pass (see $logs/$name.log)"
        tail -5 "$logs/$name.log" | sed 's/^/    /'
        results=$((results + 1))
    fi
}

# Run a check that must fail, and with the expected message
expect_fail() {
    local name=$1
    local message=$2
    shift 2
    local status=0
    run "$@" > "$logs/$name.log" 2>&1 || status=$?
    if [ "$status" -ne 0 ] && grep -q -- "$message" "$logs/$name.log"; then
        echo "selfcheck: ok    $name fails (exit $status): $(grep -m 1 -- "$message" "$logs/$name.log" | cut -c1-100)"
    else
        echo "selfcheck: WRONG $name should fail with '$message' (exit $status, see $logs/$name.log)"
        results=$((results + 1))
    fi
}

openroad_run=(openroad -no_splash -no_init -exit -threads 4)

# Make the netlists
echo "selfcheck: writing the small netlists in $folder"
for fault in none unbalanced crossed tied_enable through_logic no_lockup skewed slvt; do
    python3 tests/selfcheck/make_fixture.py "$folder/fixture_$fault.v" --fault "$fault" > /dev/null \
        || { echo "selfcheck: FAIL cannot write the $fault netlist"; exit 1; }
done

# Scan chain trace and shift
echo "selfcheck: scan shift"
scan() {
    SCAN_SYNC_RULE=off SCAN_FOLDER=$folder/scan_$1 tests/scan/run_scan_shift.sh "$folder/fixture_$1.v"
}
expect_pass scan_good scan none
expect_pass scan_skewed_clock scan skewed
expect_fail scan_missing "missing netlist" scan no_such_netlist
expect_fail scan_unbalanced "chain lengths differ" scan unbalanced
expect_fail scan_crossed "chain 3 starts at scan_in\[4\]" scan crossed
expect_fail scan_through_logic "passes through NAND2" scan through_logic
expect_fail scan_no_lockup "without a lockup latch" scan no_lockup
expect_fail scan_tied_enable "scan: FAIL chain 7" scan tied_enable

# Lengthen chain 2 in the traced file, so that only the simulation can see it
chains=$folder/scan_none/chains.hex
python3 -c 'import sys; path = sys.argv[1]; words = open(path).read().split(); words[2] = f"{int(words[2], 16) + 1:08x}"; open(path, "w").write("\n".join(words) + "\n")' "$chains"
expect_fail scan_wrong_length "scan: FAIL chain 2" \
    bash -c 'vvp -n "$1" +chains="$2" | tee /dev/stderr | grep -q "^SCAN PASS$"' _ "$folder/scan_none/scan.vvp" "$chains"

# Placed databases for the layout scripts, the skewed one without a clock tree
echo "selfcheck: placing three netlists"
for setting in none:R:1 skewed:R:0 slvt:SL:1; do
    IFS=: read -r fault flavour tree <<< "$setting"
    FIXTURE_NETLIST=$folder/fixture_$fault.v FIXTURE_OUTPUT=$folder/placed_$fault FIXTURE_FLAVOUR=$flavour FIXTURE_CTS=$tree \
        "${openroad_run[@]}" tests/selfcheck/place_fixture.tcl > "$logs/place_$fault.log" 2>&1 \
        || { echo "selfcheck: FAIL cannot place the $fault netlist (see $logs/place_$fault.log)"; exit 1; }
done

# Threshold flavour share
echo "selfcheck: SLVT share"
expect_pass vt_good env ODB=$folder/placed_none.odb "${openroad_run[@]}" scripts/vt_share.tcl
expect_fail vt_slvt "SLVT share 100.0% is above 35%" env ODB=$folder/placed_slvt.odb "${openroad_run[@]}" scripts/vt_share.tcl
expect_fail vt_missing "missing database" env ODB=$folder/no_such.odb "${openroad_run[@]}" scripts/vt_share.tcl
expect_fail vt_unset "set ODB" env -u ODB openroad -no_splash -no_init -exit scripts/vt_share.tcl

# Clock insertion and skew
echo "selfcheck: clock tree"
placed=$folder/placed_none
expect_pass clock_good env ODB=$placed.odb SDC=$placed.sdc SPEF=$placed.spef "${openroad_run[@]}" scripts/clock_tree_report.tcl
expect_pass clock_estimated env ODB=$placed.odb SDC=$placed.sdc "${openroad_run[@]}" scripts/clock_tree_report.tcl
placed=$folder/placed_skewed
expect_fail clock_skewed "skew of clk at the slow corner" \
    env ODB=$placed.odb SDC=$placed.sdc SPEF=$placed.spef "${openroad_run[@]}" scripts/clock_tree_report.tcl
grep -v ring_clk "$folder/placed_none.sdc" > "$folder/no_ring_clock.sdc"
expect_fail clock_no_ring_clock "defines no clock ring_clk" \
    env ODB=$folder/placed_none.odb SDC=$folder/no_ring_clock.sdc "${openroad_run[@]}" scripts/clock_tree_report.tcl
expect_fail clock_missing_spef "missing SPEF" \
    env ODB=$folder/placed_none.odb SDC=$folder/placed_none.sdc SPEF=$folder/no_such.spef "${openroad_run[@]}" scripts/clock_tree_report.tcl

# Four-state simulation of an RTL copy whose output valid loses its reset
echo "selfcheck: four-state reset"
corrupted=$folder/rtl_lost_reset.v
cat rtl/*.v > "$corrupted"
if ! grep -q "out_valid_q  <= 1'b0;" "$corrupted"; then
    echo "selfcheck: FAIL the reset of out_valid_q in rtl/mesh_port.v is no longer where the corruption expects it"
    exit 1
fi
sed -i "0,/out_valid_q  <= 1'b0;/s//out_valid_q  <= out_valid_q;/" "$corrupted"
expect_fail fourstate_lost_reset "FAIL mesh_out_valid is x" \
    env FOURSTATE_FOLDER=$folder/fourstate FOURSTATE_DUMP_DEPTH=0 tests/fourstate/run.sh "$corrupted"
grep -q "u_mesh_port.out_valid_q" "$logs/fourstate_lost_reset.log" \
    || { echo "selfcheck: WRONG fourstate_lost_reset does not name u_mesh_port.out_valid_q"; results=$((results + 1)); }
expect_fail fourstate_missing "missing netlist" tests/fourstate/run.sh "$folder/no_such_netlist.v"

if [ "$results" -ne 0 ]; then
    echo "selfcheck: FAIL, $results checks did not behave as expected"
    exit 1
fi
echo "selfcheck: PASS, every check passes its good input and fails its bad ones"
