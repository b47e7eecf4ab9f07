#!/usr/bin/env bash
# ---------------------------------------------------------------
# run_unit.sh  Builds and runs the unit tests of the top's data path
# ---------------------------------------------------------------
# Usage: tb/unit/top/run_unit.sh [test ...]   (default: every test)
# UNIT_OUT sets the build folder and UNIT_LIST the file list
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tb/unit/top
build=${UNIT_OUT:-$root/build/unit/top}
list=${UNIT_LIST:-$here/tb_data_path.f}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
threads=${THREADS:-2}
seed=${SEED:-1}
tests="swap fill_after_eviction back_to_back new_stream rule_load power_loss reset_mid_swap power_down stress report_order prefetch history"

cd "$root"
if [ $# -ne 0 ]; then
  tests="$*"
fi

# Build once
mkdir -p "$build"
if ! verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
     -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module tb_data_path --Mdir "$build/obj" \
     -f "$list" "$cells" > "$build/build.log" 2>&1; then
  echo "build failed, see $build/build.log"
  exit 1
fi

# Run; a test passes only on its own pass line
passed=0
failed=0
for test in $tests; do
  log=$build/$test.log
  "$build/obj/Vtb_data_path" "+test=$test" "+seed=$seed" ${PLUSARGS:-} > "$log" 2>&1 || true
  grep -E "^FIGURE" "$log" || true
  if grep -q "^TEST PASS tb_data_path $test\$" "$log" && ! grep -qE "%Error|Assertion failed|TEST FAIL|^ERROR" "$log"; then
    echo "$test: pass"
    passed=$((passed + 1))
  else
    echo "$test: FAIL, see $log"
    grep -E "%Error|TEST FAIL|^ERROR|Assertion" "$log" | head -10 || true
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
