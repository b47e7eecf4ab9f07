#!/usr/bin/env bash
# ---------------------------------------------------------------
# run_unit.sh  Builds and runs the lane unit tests
# ---------------------------------------------------------------
# Usage: tb/unit/lane/run_unit.sh [test ...]   (default: every tb_*.f here)
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tb/unit/lane
build=$root/build/unit/lane
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
threads=${THREADS:-2}
seed=${SEED:-1}

cd "$root"
if [ $# -eq 0 ]; then
  set -- $(cd "$here" && ls tb_*.f | sed 's/\.f$//')
fi

passed=0
failed=0
for test in "$@"; do
  mkdir -p "$build/$test"

  # Build
  # Unknown start values and memory words are random in two-valued simulation
  if ! verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
       -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --x-assign unique --x-initial unique \
       --top-module "$test" --Mdir "$build/$test/obj" \
       -f "$here/$test.f" "$cells" > "$build/$test/build.log" 2>&1; then
    echo "$test: build failed, see $build/$test/build.log"
    failed=$((failed + 1))
    continue
  fi

  # The lane test runs with the scan patterns, with a random automaton, and
  # with dense streams fed at full rate through the top's credit round trip
  runs=("default")
  if [ "$test" = tb_lane ]; then
    runs=(pattern random dense)
    python3 "$here/lane_case.py" --seed "$seed" --image pattern "$build/$test/pattern"
    python3 "$here/lane_case.py" --seed "$seed" --image random "$build/$test/random"
    python3 "$here/lane_case.py" --seed "$seed" --image pattern --streams dense "$build/$test/dense"
  fi

  # Run; a test passes only on its own pass line
  for run in "${runs[@]}"; do
    log=$build/$test/$run.log
    arguments=("+seed=$seed" "+verilator+rand+reset+2" "+verilator+seed+$seed")
    if [ "$run" != default ]; then
      arguments+=("+case=$build/$test/$run" "+min_rate=0.99")
    fi
    # The top's link registers and dispatcher put the next beat on the lane's
    # pins 6 cycles after a credit pulse; 7 cycles of delay here make it 8.
    # Its park ring takes stream writes first, which stops the lane's beats
    # for up to a packet or more; here 96 cycles in every 400.
    if [ "$run" = dense ]; then
      arguments+=("+gap=0" "+credit_delay=7" "+pause_period=400" "+pause_length=96")
    fi
    "$build/$test/obj/V$test" "${arguments[@]}" > "$log" 2>&1 || true
    grep -E "^FIGURE" "$log" || true
    if grep -q "^TEST PASS $test" "$log" && ! grep -qE "%Error|Assertion failed|TEST FAIL" "$log"; then
      echo "$test $run: pass"
      passed=$((passed + 1))
    else
      echo "$test $run: FAIL, see $log"
      grep -E "%Error|TEST FAIL|Assertion" "$log" | head -10 || true
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
