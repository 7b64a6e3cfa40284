#!/usr/bin/env bash
# Run make targets in order and count them
set -uo pipefail

passed=0
failed=0
failures=()
for target in "$@"; do
  echo "=== step $target: started $(date -u +%H:%M:%S)"
  start=$(date +%s)
  if make --no-print-directory "$target"; then
    passed=$((passed + 1))
    echo "=== step $target: PASS in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$target")
    echo "=== step $target: FAIL in $(( $(date +%s) - start )) s"
  fi
done

# Summarize the steps
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
