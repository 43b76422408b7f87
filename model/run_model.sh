#!/bin/bash
# Usage: run_model.sh MODEL.m OUT_DIR NAME EXPECT [CONST=VALUE ...]
# EXPECT is "pass", or the message of the one error that the run must report.
set -euo pipefail

model=$1
out_dir=$2
name=$3
expect=$4
shift 4

mkdir -p "$out_dir"
source_file=$out_dir/$name.m
cp "$model" "$source_file"

# Constants are overridden in a copy, so the committed model keeps the values that pass
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant: " "$source_file"; then
        echo "FAIL $name: no constant $constant in $model"
        exit 1
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source_file"
done

rumur --quiet --threads 2 --output "$out_dir/$name.c" "$source_file"
gcc -O2 -mcx16 -o "$out_dir/$name" "$out_dir/$name.c" -lpthread

start=$(date +%s)
status=0
timeout 300 "$out_dir/$name" > "$out_dir/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

if [ "$status" -eq 124 ]; then
    echo "FAIL $name: no verdict within 300 s"
    exit 1
fi

explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$out_dir/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
if [ -z "$explored" ]; then
    echo "FAIL $name: no state count in $out_dir/$name.log"
    exit 1
fi

if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$out_dir/$name.log"; then
        echo "PASS $name: $explored (wall ${seconds} s)"
        exit 0
    fi
    echo "FAIL $name: $(grep -m1 -A2 'error trace' "$out_dir/$name.log" | tail -1 | sed 's/^[[:space:]]*//')"
    exit 1
fi

# An experiment passes only when the model reports exactly the expected error
if grep -q '1 error(s) found' "$out_dir/$name.log" && grep -m1 -A2 'error trace' "$out_dir/$name.log" | grep -qF "$expect"; then
    echo "PASS $name: fails as expected with \"$expect\", $explored (wall ${seconds} s)"
    exit 0
fi
echo "FAIL $name: expected the error \"$expect\", see $out_dir/$name.log"
exit 1
