#!/usr/bin/env bash
# -----------------------------------------------------------------
# ci_checks.sh  Checks run on every landing
# -----------------------------------------------------------------
# Every step runs even after a failure, so that one landing shows all that
# is broken. A failing step whose key stands in signoff/pending is counted as
# open and printed; any other failure fails the script.
set -uo pipefail
cd "$(dirname "$0")/.."

RESULTS=build/ci/results
rm -rf "$RESULTS"
mkdir -p "$RESULTS"

# One step: its log and its outcome go to files named by its order
step() {
  local order=$1
  local name=$2
  local key=$3
  shift 3
  local start=$SECONDS
  if "$@" > "$RESULTS/$order.log" 2>&1; then
    printf 'pass\t%s\t%s\t%d\n' "$key" "$name" $((SECONDS - start)) > "$RESULTS/$order.result"
  else
    printf 'fail\t%s\t%s\t%d\n' "$key" "$name" $((SECONDS - start)) > "$RESULTS/$order.result"
  fi
}

# -----------------------------------------------------------------
# Groups
# -----------------------------------------------------------------
# The groups share no files and run side by side on the machine's 15
# cores: the flow takes 8 threads, the three sign-off runs 7 cores
# between them. Within a group each step waits for the last.

# Reference model, then the lane's bench, coverage and mutants
(
  step 01 "model tests" model_tests make model-tests
  step 02 "lane lock, design, bench, coverage, mutants" lane_bench \
    signoff run signoff/dse_lane.toml --only lock,design,bench,coverage,mutants --out build/ci/lane_bench -j 3
) &

# The top's bench and coverage
(
  step 03 "top lock, design, bench, coverage" top_bench \
    signoff run signoff/dse_top.toml --only lock,design,bench,coverage --out build/ci/top_bench -j 1
) &

# The top's mutants
(
  step 04 "top mutants" dse_top:mutants \
    signoff run signoff/dse_top.toml --only mutants --out build/ci/top_mutants -j 3
) &

# The lane's flow through global placement and the top's synthesis,
# which reads the lane's routed views; the constraints of both levels
(
  step 05 "lane placement" lane_placement make place-lane
  step 06 "lane floorplan targets" lane_floorplan make check-floorplan-lane
  step 07 "lane netlist equal to RTL" lane_equivalence make equiv-lane
  step 08 "lane early sign-off" lane_early \
    signoff run signoff/dse_lane.toml --early build/dse_lane/place.def --out build/ci/lane_early -j 2
  step 09 "top synthesis" top_synthesis make synth-top
  step 10 "top early sign-off" top_early \
    signoff run signoff/dse_top.toml --early build/dse_top/synth/dse_top.v --out build/ci/top_early -j 2
) &

wait

# -----------------------------------------------------------------
# Outcome
# -----------------------------------------------------------------
passed=0
failed=0
open=0
failures=()
for result in "$RESULTS"/*.result; do
  order=$(basename "$result" .result)
  IFS=$'\t' read -r outcome key name seconds < "$result"
  echo "=== $name"
  cat "$RESULTS/$order.log"
  if [ "$outcome" = pass ]; then
    echo "--- $name: pass in $seconds s"
    passed=$((passed + 1))
  elif grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
    echo "--- $name: FAIL in $seconds s, open in signoff/pending as $key"
    open=$((open + 1))
  else
    echo "--- $name: FAIL in $seconds s"
    failed=$((failed + 1))
    failures+=("$name")
  fi
done

# Ten steps are started; a step without an outcome has failed
count=$(ls "$RESULTS"/*.result 2>/dev/null | wc -l)
if [ "$count" -ne 10 ]; then
  echo "--- only $count of 10 steps gave an outcome"
  failed=$((failed + 10 - count))
  failures+=("steps without an outcome")
fi

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "open: $open"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
