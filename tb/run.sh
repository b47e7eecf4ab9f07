#!/usr/bin/env bash
# ---------------------------------------------------------------
# run.sh  Builds the top-level testbench and runs every entry
# ---------------------------------------------------------------
# Usage: tb/run.sh [ENTRY ...]   where an entry is "test=NAME [seed=N] [case=NAME] [start=random]"
set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
OUT="${BENCH_OUT:-$ROOT/build/tb/run}"
JOBS=2
PERIOD_NS=0.888
STDCELL="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"

# Runs of the sign-off bench, then the larger cases one by one
ENTRIES=(
  "test=workload"
  "test=swap"
  "test=streams"
  "test=resets start=random"
  "test=power"
  "test=pages"
  "test=late_bresp_start"
  "test=rules,rule_wrap"
  "test=regs,after_end,evictions,rules_off,flow_loss points=1"
  "test=tap"
  "test=tap_fault mbist_fault_macro=u_flow_context.u_record_high.u_macro mbist_fault_word=1150 mbist_fault_bit=21"
  "test=random seed=1"
  "test=random seed=2"
  "test=rule_power_down"
  "test=murphi"
  "test=streams case=short_matches"
  "test=streams case=long_matches"
  "test=streams case=mixed_blocks"
  "test=streams case=odd_splits"
  "test=streams case=zlib_streams"
  "test=streams case=multi_flow"
  "test=streams case=restart"
  "test=streams case=random_automaton"
  "test=flow_loss"
)
if [ $# -gt 0 ]; then
  ENTRIES=("$@")
fi

# ---------------------------------------------------------------
# Build
# ---------------------------------------------------------------
cd "$ROOT" || exit 1
mkdir -p "$OUT/logs"
for cell in "$STDCELL/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$STDCELL/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"; do
  if [ ! -f "$cell" ]; then
    echo "run.sh: kit cell models missing: $cell" >&2
    exit 1
  fi
done
RTL=$(python3 -c 'import json; print(" ".join(json.load(open("designs/dse_top.json"))["files"]))') || exit 1
BENCH="tb/dse_tb_pkg.sv tb/dse_stream_source.sv tb/dse_report_sink.sv tb/dse_axi_memory.sv tb/dse_apb_driver.sv"
BENCH="$BENCH tb/dse_regulator.sv tb/dse_tap_driver.sv tb/dse_tb.sv"

echo "building the bench in $OUT"
# shellcheck disable=SC2086
if ! verilator --binary --timing -Wno-fatal -j "$JOBS" --top-module dse_tb -Mdir "$OUT/obj" \
     $RTL tb/models/*.sv "$STDCELL/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
     "$STDCELL/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" $BENCH -o dse_tb > "$OUT/build.log" 2>&1; then
  tail -20 "$OUT/build.log"
  echo "run.sh: the bench does not build" >&2
  exit 1
fi

# ---------------------------------------------------------------
# Runs
# ---------------------------------------------------------------
passed=0
failed=0
total_start=$(date +%s.%N)
for entry in "${ENTRIES[@]}"; do
  args=()
  start_seed=1
  for word in $entry; do
    case "$word" in
      seed=*) start_seed="${word#seed=}" ;;
    esac
  done
  for word in $entry; do
    if [ "$word" = "start=random" ]; then
      # Every four-state variable without an initial value starts random
      args+=("+verilator+rand+reset+2" "+verilator+seed+$start_seed")
    else
      args+=("+$word")
    fi
  done
  args+=("+period_ns=$PERIOD_NS")
  log="$OUT/logs/$(echo "$entry" | tr ' =' '_-').log"
  start=$(date +%s.%N)
  "$OUT/obj/dse_tb" "${args[@]}" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf "pass  %-38s %6.1f s  %s\n" "$entry" "$seconds" "$(grep '^FIGURE' "$log" | grep -v '^FIGURE cycles ' | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf "FAIL  %-38s %6.1f s  %s\n" "$entry" "$seconds" "$(grep -m1 'BENCH FAIL' "$log" | cut -c1-200)"
  fi
done
printf "all runs took %.1f s\n" "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
