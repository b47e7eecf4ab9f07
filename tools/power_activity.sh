#!/usr/bin/env bash
# -----------------------------------------------------------------
# power_activity.sh  Workload figures and window activity in Poppy
# -----------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

POPPY=${POPPY:-poppy}
PYTHON=${PYTHON:-python3}
design_files() {
  $PYTHON -c 'import json, sys; d = json.load(open("designs/dse_top.json")); print("\n".join(d[sys.argv[1]] if sys.argv[1] == "files" else d["bench"]["files"]))' "$1"
}

# The kit's models name the RVT cells only: each threshold gets a copy
# under its own suffix, in the folder $1. The activity file leaves out
# cells marked as such, and the timer reads activity at cell pins, so the
# copies drop the marks.
cell_models() {
  mkdir -p "$1"
  for vt in R L SL; do
    for model in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v; do
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" -e '/`celldefine/d' -e '/`endcelldefine/d' \
        "$model" > "$1/${vt}_$(basename "$model")"
    done
  done
}

case "${1:-}" in
  # The workload on the RTL, whose FIGURE lines give the windows
  figures)
    log=$2
    cells=$(dirname "$log")/cells
    cell_models "$cells"
    $POPPY sim -nospecify "$cells"/*.v $(design_files files) tb/models/*.sv $(design_files bench) --top dse_tb \
      +test=workload +period_ns=0.888 > "$log" 2>&1 || true
    if ! grep -q '^BENCH PASS' "$log"; then
      echo "power_activity: the workload does not pass on the RTL: $(grep -m1 'BENCH FAIL\|error' "$log" || tail -1 "$log")" >&2
      exit 1
    fi
    grep '^FIGURE' "$log"
    ;;
  # The workload on the final netlists, with the activity of the top from
  # FROM_NS to TO_NS written as SAIF
  window)
    from_ns=$2
    to_ns=$3
    lane=$4
    top=$5
    saif=$6
    for file in "$lane" "$top"; do
      [ -r "$file" ] || { echo "power_activity: no netlist $file" >&2; exit 1; }
    done

    cells=$(dirname "$saif")/cells
    cell_models "$cells"

    # Activity counts in ticks of 1 ps from the window's start, and the run
    # stops at its end
    from_ticks=$($PYTHON -c "print(round(float('$from_ns') * 1000))")
    log=${saif%.saif}.log
    $POPPY sim -nospecify "$cells"/*.v tb/models/*.sv "$lane" "$top" $(design_files bench) \
      scripts/power_window_tb.sv --top power_window_tb \
      +test=workload +period_ns=0.888 +power_end_ns="$to_ns" \
      --activity "$saif" --activity-scope power_window_tb.u_bench.dut --activity-from "$from_ticks" \
      > "$log" 2>&1 || true
    if ! grep -q 'power_window_tb: stopped at' "$log" || [ ! -s "$saif" ]; then
      echo "power_activity: the netlist run ended before $to_ns ns or wrote no activity, see $log" >&2
      exit 1
    fi
    echo "power_activity: $saif from $from_ns to $to_ns ns"
    ;;
  *)
    echo "usage: power_activity.sh figures LOG | window FROM_NS TO_NS LANE_NETLIST TOP_NETLIST SAIF" >&2
    exit 2
    ;;
esac
