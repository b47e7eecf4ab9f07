#!/usr/bin/env bash
# -----------------------------------------------------------------
# ci_checks.sh  Checks run on every landing
# -----------------------------------------------------------------
# Every step runs even after a failure, so that one landing shows all that
# is broken. A failing step whose key stands in signoff/pending is counted as
# open and printed; any other failure fails the script.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
open=0
failures=()

step() {
  local name=$1
  local key=$2
  shift 2
  echo "=== $name"
  if "$@"; then
    echo "--- $name: pass"
    passed=$((passed + 1))
  elif grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
    echo "--- $name: FAIL, open in signoff/pending as $key"
    open=$((open + 1))
  else
    echo "--- $name: FAIL"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# Reference model
step "model tests" model_tests make model-tests

# Bench on RTL, its coverage and mutants
step "lane lock, design, bench, coverage, mutants" lane_bench \
  signoff run signoff/dse_lane.toml --only lock,design,bench,coverage,mutants --out build/ci/lane_bench
step "top lock, design, bench, coverage" top_bench \
  signoff run signoff/dse_top.toml --only lock,design,bench,coverage --out build/ci/top_bench
step "top mutants" dse_top:mutants \
  signoff run signoff/dse_top.toml --only mutants --out build/ci/top_mutants

# Lane flow through global placement
step "lane placement" lane_placement make place-lane
step "lane floorplan targets" lane_floorplan make check-floorplan-lane
step "lane netlist equal to RTL" lane_equivalence make equiv-lane

# Constraints of every level
step "lane early sign-off" lane_early \
  signoff run signoff/dse_lane.toml --early build/dse_lane/place.def --out build/ci/lane_early
step "top synthesis" top_synthesis make synth-top
step "top early sign-off" top_early \
  signoff run signoff/dse_top.toml --early build/dse_top/synth/dse_top.v --out build/ci/top_early

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "open: $open"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
