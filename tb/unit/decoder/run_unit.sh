#!/bin/bash
# ---------------------------------------------------------------
# run_unit.sh  Build and run the decoder unit testbench
# ---------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../../.."
engine=${1:-verilator}
vector_seed=${2:-1}
bench_seed=${3:-1}
out=build/unit/decoder/seed$vector_seed

# The engine's own cases join as streams, one for each flow
cases=$(find tests/cases -mindepth 2 -name beats.hex -printf '%h\n' 2>/dev/null | sort)
python3 tb/unit/decoder/decoder_vectors.py --seed "$vector_seed" --out "$out" --cases $cases

case $engine in
  verilator)
    verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
      -f tb/unit/decoder/files.f --top-module tb_huffman_decoder \
      -Mdir build/unit/decoder/verilator -o tb_decoder > build/unit/decoder/verilator.log 2>&1 \
      || { tail -20 build/unit/decoder/verilator.log; exit 1; }
    build/unit/decoder/verilator/tb_decoder +vectors="$out" +seed="$bench_seed"
    ;;
  simulator)
    # The four-state simulator's command, which takes a file list, a top and
    # plusargs, comes from the environment
    if [ -z "${SIMULATOR:-}" ]; then
      echo "run_unit.sh: set SIMULATOR to the simulator's command" >&2
      exit 2
    fi
    mkdir -p build/unit/decoder/simulator
    sed "/^\/\//! s#^#$PWD/#" tb/unit/decoder/files.f > build/unit/decoder/simulator/files.f
    $SIMULATOR -f build/unit/decoder/simulator/files.f --top tb_huffman_decoder \
      +vectors="$PWD/$out" +seed="$bench_seed"
    ;;
  *)
    echo "usage: run_unit.sh [verilator|simulator] [vector seed] [bench seed]" >&2
    exit 2
    ;;
esac
