#!/usr/bin/env bash
# -----------------------------------------------------------------
# ci_checks.sh  Checks run on every landing
# -----------------------------------------------------------------
# Every step runs even after a failure, so that one landing shows all that
# is broken. The script fails if any step fails.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    echo "--- $name: pass"
    passed=$((passed + 1))
  else
    echo "--- $name: FAIL"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# Reference model
step "model tests" make model-tests

# Bench on RTL
step "lane lock, design, bench" \
  signoff run signoff/dse_lane.toml --only lock,design,bench --out build/ci/lane_bench
step "top lock, design, bench" \
  signoff run signoff/dse_top.toml --only lock,design,bench --out build/ci/top_bench

# Lane flow through global placement
step "lane placement" make place-lane
step "lane floorplan targets" make check-floorplan-lane
step "lane netlist equal to RTL" make equiv-lane

# Constraints of every level
step "lane early sign-off" \
  signoff run signoff/dse_lane.toml --early build/dse_lane/place.def --out build/ci/lane_early
step "top early sign-off" \
  signoff run signoff/dse_top.toml --early build/dse_top/synth/dse_top.v --out build/ci/top_early

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
