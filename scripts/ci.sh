#!/usr/bin/env bash
# Runs each CI check as its own make target, four at a time, and counts the results
set -u
cd "$(dirname "$0")/.."

# Check groups, longest first
# The checks of a group run one after another because they share a build (the tile's placement).
# Each check gets one core (THREADS=1 SIGNOFF_CORES=1), so four groups at a time fill the four
# cores of the CI machine and never more. Most of a bench check's time is one compiler process on
# the bench's largest source file, which no job count shortens, so the benches run side by side.
groups=(
  "ci-mutants-top"
  "ci-mutants-tile"
  "tile-place-check tile-plan-check tile-equiv ci-early-tile"
  "ci-coverage-top"
  "ci-coverage-tile"
  "ci-bench-top"
  "ci-bench-tile"
  "ci-early-top"
  "bound-checks"
)
slots=4

logs=build/ci/logs
rm -rf "$logs"
mkdir -p "$logs"
ci_start=$(date +%s)

# One check: its output goes to its own log, then to stdout in one block
run_check() {
  local check=$1 start status result
  start=$(date +%s)
  make --no-print-directory THREADS=1 SIGNOFF_CORES=1 "$check" > "$logs/$check.log" 2>&1
  status=$?
  result=passed
  [ "$status" -eq 0 ] || result=FAILED
  echo "$result $((start - ci_start)) $(( $(date +%s) - start ))" > "$logs/$check.result"
  {
    flock 9
    echo "=== $check"
    cat "$logs/$check.log"
    echo "--- $check $result in $(( $(date +%s) - start )) s"
  } 9> "$logs/print.lock"
}

run_group() {
  local check
  for check in $1; do
    run_check "$check"
  done
}

# Groups start as slots free up
running=0
for group in "${groups[@]}"; do
  if [ "$running" -ge "$slots" ]; then
    wait -n
    running=$((running - 1))
  fi
  run_group "$group" &
  running=$((running + 1))
done
wait

# Summary
# A check without a result file did not finish, so it counts as failed.
passed=0
failed=0
failures=()
printf '%-18s %-7s %6s %8s\n' check result start seconds
for group in "${groups[@]}"; do
  for check in $group; do
    if read -r result start seconds 2>/dev/null < "$logs/$check.result" && [ "$result" = passed ]; then
      passed=$((passed + 1))
    else
      result=${result:-missing}
      failed=$((failed + 1))
      failures+=("$check")
    fi
    printf '%-18s %-7s %6s %8s\n' "$check" "$result" "${start:--}" "${seconds:--}"
    result= start= seconds=
  done
done
echo "wall time $(( $(date +%s) - ci_start )) s"

[ "$failed" -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
