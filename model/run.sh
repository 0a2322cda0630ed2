#!/usr/bin/env bash
# Murphi model run
#
# Usage: model/run.sh NAME | PATH.m
# NAME runs model/NAME.m. The check passes only when the verifier reports
# "No error found" together with a state-space summary, exits with status 0
# and finishes within the time limit.

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
limit=300

if [ $# -ne 1 ]; then
    echo "usage: $0 NAME | PATH.m" >&2
    exit 2
fi

# Resolve the model file
case "$1" in
    *.m) model=$(cd "$(dirname "$1")" && pwd)/$(basename "$1") ;;
    *) model=$root/model/$1.m ;;
esac
name=$(basename "$model" .m)
if [ ! -f "$model" ]; then
    echo "FAIL $name: model file $model not found" >&2
    exit 1
fi

# Check the tools
for tool in rumur gcc timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL $name: $tool not on PATH" >&2
        exit 1
    fi
done

out=${MODEL_BUILD:-$root/build/model}
mkdir -p "$out"
rm -f "$out/$name.c" "$out/$name" "$out/$name.log"

# Generate the verifier
echo "== $name: rumur $model"
if ! rumur --threads 1 --output "$out/$name.c" "$model"; then
    echo "FAIL $name: rumur rejected the model" >&2
    exit 1
fi

# Compile it
echo "== $name: gcc -O2 -mcx16 -> $out/$name"
if ! gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
    echo "FAIL $name: verifier did not compile" >&2
    exit 1
fi

# Run it under the time limit
echo "== $name: checking, limit ${limit} s"
start=$(date +%s)
timeout "$limit" "$out/$name" 2>&1 | tee "$out/$name.log"
status=$?
elapsed=$(( $(date +%s) - start ))

if [ "$status" -eq 124 ]; then
    echo "FAIL $name: time limit of ${limit} s reached" >&2
    exit 1
fi
if [ "$status" -ne 0 ]; then
    echo "FAIL $name: verifier exited with status $status after ${elapsed} s" >&2
    exit 1
fi

# Parse the result
summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.' "$out/$name.log" | tail -n 1)
if ! grep -q 'No error found\.' "$out/$name.log"; then
    echo "FAIL $name: verifier did not report \"No error found\"" >&2
    exit 1
fi
if grep -v 'No error found' "$out/$name.log" | grep -q -i -E 'error|deadlock|fail|bound'; then
    echo "FAIL $name: verifier output reports a problem" >&2
    exit 1
fi
if [ -z "$summary" ]; then
    echo "FAIL $name: no state-space summary in the verifier output" >&2
    exit 1
fi

echo "PASS $name:$(echo "$summary" | sed 's/^[[:space:]]*/ /') (wall ${elapsed} s)"
