#!/usr/bin/env bash
# Model checks of spill and fill and of the lookup pipeline
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=$(realpath -m "${MODEL_BUILD:-$here/../build/murphi}")
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
models=(spill_fill lookup_pipeline)

# check the tools
for tool in rumur gcc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "model: $tool not found (rumur comes from the Debian package rumur)" >&2
    exit 1
  fi
done
mkdir -p "$build"
echo "model: $(rumur --version), $threads threads, limit ${limit} s a model"

failed=0
for model in "${models[@]}"; do
  source_file=$here/$model.m
  verifier=$build/$model
  log=$build/$model.log

  # generate and compile the verifier
  echo "model: $model: generating"
  rumur --threads "$threads" --deadlock-detection stuttering --colour off \
    --output "$verifier.c" "$source_file"
  gcc -O2 -mcx16 -o "$verifier" "$verifier.c" -lpthread

  # run it within the time limit
  echo "model: $model: checking"
  status=0
  timeout "$limit" "$verifier" >"$log" 2>&1 || status=$?
  summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.' "$log" | tail -n 1 | sed 's/^[[:space:]]*//' || true)
  if [[ $status -eq 124 ]]; then
    echo "model: $model: FAIL, time limit of ${limit} s reached (log $log)"
    failed=1
  elif [[ $status -ne 0 ]] || ! grep -q 'No error found\.' "$log" || [[ -z $summary ]]; then
    echo "model: $model: FAIL, exit status $status (log $log)"
    grep -E 'failed|deadlock|not hit|error' "$log" | grep -v '^[[:space:]]*thread' | head -n 5 || true
    failed=1
  else
    echo "model: $model: PASS, $summary"
  fi
done

# each broken variant must be caught
if ! "$here/run_faults.sh"; then
  failed=1
fi

if [[ $failed -ne 0 ]]; then
  echo "model: FAIL"
  exit 1
fi
echo "model: PASS"
