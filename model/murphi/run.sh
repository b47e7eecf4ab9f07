#!/usr/bin/env bash
# ---------------------------------------------------------------
# run.sh  Build and check the Murphi models
# ---------------------------------------------------------------

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${MURPHI_BUILD:-$root/build/murphi}
mode=${1:-all}
bug=${MURPHI_BUG:-}
threads=3
limit=300
failures=0

case $mode in
  all|models|rules) ;;
  *)
    echo "usage: run.sh [all|models|rules], MURPHI_BUG=RULE_NAME to set one rule false" >&2
    exit 2
    ;;
esac

# ---------------------------------------------------------------
# Tools
# ---------------------------------------------------------------

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run.sh: $tool not found (rumur comes from the Debian package rumur)" >&2
    exit 2
  fi
done
mkdir -p "$build" || exit 2

# ---------------------------------------------------------------
# One configuration
# ---------------------------------------------------------------

first_error() {
  grep -m1 -E 'Assertion failed|invariant .* failed|liveness property|deadlock|read of undefined' "$1" \
    | sed -e 's/^[[:space:]]*//' -e "s|$build/||"
}

# check NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is pass or fail. Prints one result line.
check() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source=$build/$name.m
  local log=$build/$name.log
  local setting key value start seconds status states rules

  cp "$here/$model" "$source" || return 1
  for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    if ! grep -qE "^  $key +:" "$source"; then
      echo "$name: $model has no constant $key" >&2
      return 1
    fi
    sed -i -E "s/^(  $key +: *)[A-Za-z0-9]+;/\1$value;/" "$source"
  done

  if ! rumur --quiet --threads "$threads" --deadlock-detection stuttering \
       --counterexample-trace full \
       --pack-state off --set-capacity 1073741824 \
       --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1; then
    echo "$name: rumur failed, see $build/$name.rumur.log" >&2
    return 1
  fi
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
       > "$build/$name.cc.log" 2>&1; then
    echo "$name: compile failed, see $build/$name.cc.log" >&2
    return 1
  fi

  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))

  states=$(sed -nE 's/^[[:space:]]*([0-9]+) states, ([0-9]+) rules fired.*/\1/p' "$log" | tail -1)
  rules=$(sed -nE 's/^[[:space:]]*([0-9]+) states, ([0-9]+) rules fired.*/\2/p' "$log" | tail -1)
  if [ "$status" -eq 124 ]; then
    result="TIMEOUT"
  elif [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
    result="pass"
  elif [ "$status" -eq 1 ] && grep -q "error(s) found" "$log"; then
    result="fail"
  else
    result="CRASH"
  fi

  printf "%-40s %-8s %12s states %12s rules %5ss  %s\n" \
    "$name" "$result" "${states:-?}" "${rules:-?}" "$seconds" "$(first_error "$log")"

  [ "$result" = "$expect" ]
}

run() {
  if ! check "$@"; then
    failures=$((failures + 1))
  fi
}

# ---------------------------------------------------------------
# Checked configurations
# ---------------------------------------------------------------

rules_of() {
  sed -nE 's/^  (RULE_[A-Z_]+) +:.*/\1/p' "$here/$1"
}

with_bug() {
  if [ -n "$bug" ] && rules_of "$1" | grep -qx "$bug"; then
    echo "$bug=false"
  fi
}

if [ -n "$bug" ] && ! cat <(rules_of dse_page_protocol.m) <(rules_of dse_record_pipeline.m) | grep -qx "$bug"; then
  echo "run.sh: MURPHI_BUG=$bug names no rule of the models" >&2
  exit 2
fi

if [ "$mode" = all ] || [ "$mode" = models ]; then
  echo "configurations (must pass)"
  run page_3flows   dse_page_protocol.m   pass PROGRESS=false $(with_bug dse_page_protocol.m)
  run page_2flows   dse_page_protocol.m   pass FLOWS=2 $(with_bug dse_page_protocol.m)
  run record_3flows dse_record_pipeline.m pass PROGRESS=false RESETS=0 $(with_bug dse_record_pipeline.m)
  run record_2flows dse_record_pipeline.m pass FLOWS=2 $(with_bug dse_record_pipeline.m)
fi

# ---------------------------------------------------------------
# Every rule is needed
# ---------------------------------------------------------------

if [ "$mode" = all ] || [ "$mode" = rules ]; then
  echo "rules set false (must fail)"
  for rule in $(rules_of dse_page_protocol.m); do
    run "page_without_${rule#RULE_}" dse_page_protocol.m fail FLOWS=2 "$rule=false"
  done
  for rule in $(rules_of dse_record_pipeline.m); do
    run "record_without_${rule#RULE_}" dse_record_pipeline.m fail FLOWS=2 "$rule=false"
  done
fi

if [ "$failures" -ne 0 ]; then
  echo "run.sh: $failures configuration(s) did not give the expected result"
  exit 1
fi
echo "run.sh: every configuration gave the expected result"
