#!/usr/bin/env bash
# Runs each CI check as its own make target, side by side on four cores, and counts the results
set -u
cd "$(dirname "$0")/.."

# Check groups in order of start, each with its cores
# The checks of a group run one after another because they share a build (the tile's placement).
# A group's cores set its tools' threads and the sign-off's job count, and the groups running at a
# time hold at most the four cores of the CI machine. Most of a bench build is one compiler process
# on the bench's largest source file, which no job count shortens, so the six builds run side by
# side on a core each, and the short layout and constraint checks fill the end. The top's mutant
# check gets two cores because nearly all of its 50 proofs run into the sign-off's 20 s CPU limit,
# one after another on a single core.
groups=(
  "2 ci-mutants-top"
  "1 ci-mutants-tile"
  "1 ci-coverage-top"
  "1 ci-bench-tile"
  "1 ci-coverage-tile"
  "1 ci-bench-top"
  "1 tile-place-check tile-plan-check tile-equiv ci-early-tile"
  "1 ci-early-top"
  "1 bound-checks"
)
cores=4

logs=build/ci/logs
rm -rf "$logs"
mkdir -p "$logs"
ci_start=$(date +%s)

# One check: its output goes to its own log, then to stdout in one block
run_check() {
  local width=$1 check=$2 start status result
  start=$(date +%s)
  make --no-print-directory THREADS="$width" SIGNOFF_CORES="$width" "$check" > "$logs/$check.log" 2>&1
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
  local width=$1 check
  shift
  for check in "$@"; do
    run_check "$width" "$check"
  done
}

# Groups start in order as cores free up
free=$cores
declare -A group_cores
for group in "${groups[@]}"; do
  read -r width checks <<< "$group"
  while [ "$free" -lt "$width" ]; do
    wait -n -p finished
    free=$((free + group_cores[$finished]))
  done
  # shellcheck disable=SC2086
  run_group "$width" $checks &
  group_cores[$!]=$width
  free=$((free - width))
done
wait

# Summary
# A check without a result file did not finish, so it counts as failed.
passed=0
failed=0
failures=()
printf '%-18s %-7s %6s %8s\n' check result start seconds
for group in "${groups[@]}"; do
  for check in ${group#* }; do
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
