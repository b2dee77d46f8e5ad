#!/usr/bin/env bash
# ASAP7 cell models for simulation
#
# The kit's models are the RVT cells, and the design uses LVT and SLVT ones, which differ from them only in
# timing. Each file is copied with its modules renamed. The SLVT copy drops the primitives, which the LVT
# copy already defines.

set -eu -o pipefail

out=${1:?usage: cell_models.sh OUT_DIR}
: "${FLOW_HOME:?FLOW_HOME is not set}"
models=$FLOW_HOME/platforms/asap7/verilog/stdcell

ls "$models"/asap7sc7p5t_*_RVT_*.v > /dev/null 2>&1 || { echo "FAIL: no cell models in $models"; exit 1; }
mkdir -p "$out"
echo "== cell models from $models"
for file in "$models"/asap7sc7p5t_*_RVT_*.v; do
  name=$(basename "$file" .v)
  sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$file" > "$out/${name}_L.v"
  awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$file" \
    | sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' > "$out/${name}_SL.v"
done
