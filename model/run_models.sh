#!/bin/bash
set -euo pipefail

cd "$(dirname "$0")/.."
out=build/model
threads=4
budget=300
mkdir -p "$out"

failed=0

# check NAME SOURCE DEADLINE: build the verifier and run it until DEADLINE (seconds since start)
check() {
  local name=$1 source=$2 deadline=$3
  local left=$((deadline - SECONDS))
  rumur --threads "$threads" --output "$out/$name.c" "$source"
  gcc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
  local start=$SECONDS status=0
  if [ "$left" -le 0 ]; then
    echo "$name: no time left" >&2
    failed=1
    return
  fi
  timeout "$left" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
  local explored
  explored=$(grep -h 'states, ' "$out/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')
  if [ "$status" -eq 124 ]; then
    echo "$name: timed out after $((SECONDS - start)) s" >&2
    failed=1
  elif [ "$status" -ne 0 ]; then
    echo "$name: FAILED in $((SECONDS - start)) s, $explored" >&2
    grep -h -A 2 'error trace for' "$out/$name.log" | tail -n 1 >&2 || true
    echo "  trace in $out/$name.log" >&2
    failed=1
  else
    echo "$name: passed in $((SECONDS - start)) s, $explored"
  fi
}

start=$SECONDS
check protocol model/protocol.m $((start + budget))

# the bank at two sizes: two rows of one entry, then one row of two entries
start=$SECONDS
check bank_pipeline model/bank_pipeline.m $((start + budget))
sed -e 's/^  ROWS: .*/  ROWS: 1;/' -e 's/^  ENTRIES: .*/  ENTRIES: 2;/' model/bank_pipeline.m > "$out/bank_pipeline_wide.m"
check bank_pipeline_wide "$out/bank_pipeline_wide.m" $((start + budget))

exit "$failed"
