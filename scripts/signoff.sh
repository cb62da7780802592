#!/usr/bin/env bash
# Runs each sign-off step as its own make target and writes a summary of the results
# Usage: signoff.sh DIR STEP...
set -u
cd "$(dirname "$0")/.."
dir=$1
shift

# Dry run
if [ -n "${SIGNOFF_DRY_RUN:-}" ]; then
  for step in "$@"; do
    echo "=== $step"
    make --no-print-directory "$step"
  done
  exit 0
fi

logs=$dir/logs
summary=$dir/summary.txt
mkdir -p "$logs"

# The run's name, against which the ledger at the end sets each product
run=$(python3 scripts/run_ledger.py start --runs "$dir/runs.tsv") || { echo "$run"; exit 1; }
echo "run $run"
: > "$summary.new"
passed=0
failed=0
open=0
failures=()
open_steps=()
for step in "$@"; do
  echo "=== $step"
  start=$(date +%s)
  make --no-print-directory "$step" > "$logs/$step.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  if [ "$status" -eq 0 ]; then
    result=PASS
    passed=$((passed + 1))
  elif grep -qE '^SIGNOFF OPEN ' "$logs/$step.log" && ! grep -qE '^SIGNOFF (FAIL|ERROR|PARTIAL) ' "$logs/$step.log"; then
    # Every miss of the step's sign-off stands on the pending list: not signed off, not failed.
    result=OPEN
    open=$((open + 1))
    open_steps+=("$step")
  else
    result=FAIL
    failed=$((failed + 1))
    failures+=("$step")
  fi

  # Verdict lines of the step, with the figures that they carry
  {
    echo "$step: $result in $seconds s (log $logs/$step.log)"
    grep -E 'PASS|FAIL|passed, [0-9]+ failed|fails as it must|DID NOT FAIL|^(layout|utilization|without the spare cells|hold share|SLVT share|spare groups|core_clk skew|cfg_clk mean|channels|mismatches|crossings|violation):|^reach from|^  worst (setup|hold)' \
      "$logs/$step.log" | grep -v '^make' | head -40 | sed 's/^/    /'
  } | tee -a "$summary.new"
done

# Products of the run
# Written last, so that the ledger holds the digests of what the checks above read. A product
# that this run did not rewrite is named with the run that did.
echo "=== run-ledger"
if python3 scripts/run_ledger.py record --runs "$dir/runs.tsv" --run "$run" --out "$dir/ledger.tsv" \
    $(make --no-print-directory -s run-products) > "$logs/run-ledger.log" 2>&1; then
  passed=$((passed + 1))
  echo "run-ledger: PASS (log $logs/run-ledger.log)" | tee -a "$summary.new"
else
  failed=$((failed + 1))
  failures+=(run-ledger)
  echo "run-ledger: FAIL (log $logs/run-ledger.log)" | tee -a "$summary.new"
fi
sed 's/^/    /' "$logs/run-ledger.log" | grep -v '^    note:' | tee -a "$summary.new"

{
  echo "run $run"
  [ "$failed" -eq 0 ] || echo "failed: ${failures[*]}"
  [ "$open" -eq 0 ] || echo "open (not signed off): ${open_steps[*]}"
  echo "$passed passed, $open open, $failed failed"
} | tee -a "$summary.new"
mv "$summary.new" "$summary"
python3 scripts/run_ledger.py finish --runs "$dir/runs.tsv" --run "$run" --passed "$passed" --failed "$failed" --open "$open"
[ "$failed" -eq 0 ] && [ "$open" -eq 0 ]
