#!/usr/bin/env bash
# Broken variants of the models, each of which must fail its own check
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
cases=$(realpath -m "$here/../tests/cases/murphi")
build=$(realpath -m "${MODEL_BUILD:-$here/../build/murphi}")/faults
limit=${MODEL_TIME_LIMIT:-300}
jobs_max=${MODEL_THREADS:-4}

# the check that each variant must fail
declare -A expected=(
  [spill_fill_no_emptied_descriptor]='invariant "host descriptor names only pages held in host memory" failed'
  [spill_fill_pages_before_emptied_answered]='WRITE_DONE out of order'
  [spill_fill_emptied_write_lost_in_dma_reset]='invariant "host descriptor names only pages held in host memory" failed'
  [spill_fill_dma_reset_keeps_ranges]='invariant "host descriptor names only pages held in host memory" failed'
  [spill_fill_descriptor_early]='invariant "host descriptor names only pages held in host memory" failed'
  [spill_fill_fill_overtakes_spill]='invariant "current state in exactly one place" failed'
  [spill_fill_fill_waits_for_pages]='deadlock'
  [spill_fill_stale_read_after_core_reset]='unexpected DESC_DATA'
  [spill_fill_write_done_after_core_reset]='WRITE_DONE without a spill'
  [spill_fill_write_reserves_no_answer]='fill FIFO overflow'
  [lookup_pipeline_no_cancel]='invariant "a connection being filled is not resident" failed'
  [lookup_pipeline_busy_ignores_pipeline]='spill misses an update'
  [lookup_pipeline_no_forwarding]='update lost or out of order'
  [lookup_pipeline_forward_two_cycles_only]='update lost or out of order'
  [lookup_pipeline_no_write_back_bypass]='update lost or out of order'
)

for tool in rumur gcc patch timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "faults: $tool not found" >&2
    exit 1
  fi
done
shopt -s nullglob
patches=("$cases"/*.patch)
if [[ ${#patches[@]} -eq 0 ]]; then
  echo "faults: no variants in $cases" >&2
  exit 1
fi
for name in "${!expected[@]}"; do
  if [[ ! -f $cases/$name.patch ]]; then
    echo "faults: $name: variant missing from $cases" >&2
    exit 1
  fi
done
rm -rf "$build"
mkdir -p "$build"

# apply, build and run one variant; the verdict goes to its own file
check_case() {
  local patch_file=$1
  local name work log model status summary
  name=$(basename "$patch_file" .patch)
  work=$build/$name
  log=$work/check.log
  mkdir -p "$work/murphi"
  if [[ -z ${expected[$name]+set} ]]; then
    echo "FAIL, no expected check listed" >"$work/verdict"
    return
  fi
  cp "$here"/*.m "$work/murphi/"
  if ! patch --batch --forward --quiet --directory="$work" -p1 <"$patch_file"; then
    echo "FAIL, patch does not apply" >"$work/verdict"
    return
  fi
  model=$(sed -n 's#^+++ b/murphi/\(.*\)\.m$#\1#p' "$patch_file" | head -n 1)

  # one thread, so that the first error found is always the same
  if ! rumur --threads 1 --deadlock-detection stuttering --colour off \
      --output "$work/$model.c" "$work/murphi/$model.m" >"$work/build.log" 2>&1 \
    || ! gcc -O2 -mcx16 -o "$work/$model" "$work/$model.c" -lpthread >>"$work/build.log" 2>&1; then
    echo "FAIL, the variant does not build (log $work/build.log)" >"$work/verdict"
    return
  fi
  status=0
  timeout "$limit" "$work/$model" >"$log" 2>&1 || status=$?
  summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.' "$log" | tail -n 1 | sed 's/^[[:space:]]*//' || true)
  if [[ $status -eq 124 ]]; then
    echo "FAIL, time limit reached without an error" >"$work/verdict"
  elif [[ $status -ne 0 ]] && grep -qF "${expected[$name]}" "$log"; then
    echo "caught (${expected[$name]}), $summary" >"$work/verdict"
  else
    echo "FAIL, exit status $status, expected: ${expected[$name]} (log $log)" >"$work/verdict"
  fi
}

# run the variants a few at a time, each verifier on one thread
for patch_file in "${patches[@]}"; do
  while [[ $(jobs -rp | wc -l) -ge $jobs_max ]]; do
    wait -n || true
  done
  echo "faults: $(basename "$patch_file" .patch): started"
  check_case "$patch_file" &
done
wait

failed=0
for patch_file in "${patches[@]}"; do
  name=$(basename "$patch_file" .patch)
  verdict=$(cat "$build/$name/verdict" 2>/dev/null || echo "FAIL, no verdict")
  echo "faults: $name: $verdict"
  if [[ $verdict == FAIL* ]]; then
    failed=1
  fi
done

if [[ $failed -ne 0 ]]; then
  echo "faults: FAIL"
  exit 1
fi
echo "faults: every variant caught"
