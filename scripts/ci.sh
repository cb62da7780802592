#!/usr/bin/env bash
# Runs each CI check as its own make target and counts the results
set -u
cd "$(dirname "$0")/.."

checks=(
  ci-bench-top
  ci-bench-tile
  bound-checks
  tile-place-check
  tile-plan-check
  tile-equiv
  ci-early-tile
  ci-early-top
)

passed=0
failed=0
failures=()
for check in "${checks[@]}"; do
  echo "=== $check"
  start=$(date +%s)
  if make --no-print-directory "$check"; then
    passed=$((passed + 1))
    echo "--- $check passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$check")
    echo "--- $check FAILED in $(( $(date +%s) - start )) s"
  fi
done

[ "$failed" -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
