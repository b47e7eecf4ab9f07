#!/usr/bin/env bash
# -----------------------------------------------------------------
# kit_cells.sh  Kit cell models of all three thresholds for netlists
# -----------------------------------------------------------------
# Usage: kit_cells.sh MODEL_DIR OUT
# The kit ships Verilog models of the RVT cells only. The LVT and SLVT
# cells have the same function, so their models are the RVT ones renamed.
# The copy goes to the build folder and is never committed.
set -euo pipefail
models=$1
out=$2
files=("$models"/asap7sc7p5t_*_RVT_*.v)
if [ "${#files[@]}" -ne 5 ] || [ ! -f "${files[0]}" ]; then
  echo "FAIL kit cells: expected five RVT model files in $models" >&2
  exit 1
fi
mkdir -p "$(dirname "$out")"
for threshold in R L SL; do
  for file in "${files[@]}"; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$threshold/g" "$file"
  done
done > "$out.tmp"
mv "$out.tmp" "$out"
