#!/usr/bin/env bash
# Check one protocol model with rumur
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)

# Read the expectation, the model and its constants
expect=counterexample
if [ "${1:-}" = "--holds" ]; then
    expect=pass
    shift
fi
if [ $# -lt 1 ]; then
    echo "FAIL: usage: run.sh [--holds] MODEL [CONSTANT...]"
    exit 1
fi
model=$1
shift
constants=("$@")
if [ ${#constants[@]} -eq 0 ]; then
    expect=pass
fi
folder=${MODEL_FOLDER:-$root/build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_SECONDS:-300}
mkdir -p "$folder"

# Install the checker where it is missing
if ! command -v rumur > /dev/null; then
    echo "installing rumur"
    apt-get install -y rumur > "$folder/apt.log" 2>&1 || { echo "FAIL: rumur cannot be installed"; exit 1; }
fi

# Set every named constant to true in a copy of the model
name=$model
source_file=$root/model/protocol/$model.m
if [ ! -f "$source_file" ]; then
    echo "FAIL: no model $model"
    exit 1
fi
if [ ${#constants[@]} -gt 0 ]; then
    name=$model-$(IFS=-; echo "${constants[*]}")
    cp "$source_file" "$folder/$name.m"
    for constant in "${constants[@]}"; do
        sed -i "s/^\( *$constant *: *\)false;/\1true;/" "$folder/$name.m"
        if ! grep -q "^ *$constant *: *true;" "$folder/$name.m"; then
            echo "FAIL: $model has no constant $constant"
            exit 1
        fi
    done
    source_file=$folder/$name.m
fi

# Generate and compile the verifier
echo "checking $name, expecting $expect"
rumur --threads "$threads" --deadlock-detection stuck --output "$folder/$name.c" "$source_file"
cc -O2 -mcx16 -o "$folder/$name" "$folder/$name.c" -lpthread

# Run it under the time limit
status=0
start=$(date +%s)
timeout "$limit" "$folder/$name" > "$folder/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
if [ "$status" -eq 124 ]; then
    echo "FAIL: $name ran past $limit s"
    exit 1
fi
summary=$(grep -E "states, .* rules fired" "$folder/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
reason=$(grep -m1 -E 'Assertion failed|invariant ".*" failed|liveness property ".*" violated|^[[:space:]]*deadlock|undefined value' \
    "$folder/$name.log" | sed 's/^[[:space:]]*//' || true)

# Judge the result
if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$folder/$name.log"; then
        echo "PASS: $name, $summary (${seconds} s wall)"
        exit 0
    fi
    echo "FAIL: $name: ${reason:-no result}, see $folder/$name.log"
    exit 1
fi
if grep -q "error(s) found" "$folder/$name.log" && [ -n "$reason" ]; then
    echo "PASS: $name fails as it must: $reason"
    echo "      $summary (${seconds} s wall), trace in $folder/$name.log"
    exit 0
fi
echo "FAIL: $name found no counterexample, see $folder/$name.log"
exit 1
