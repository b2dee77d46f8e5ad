#!/bin/sh
# Build and run the transmit path unit test at every queue depth
set -e
cd "$(dirname "$0")/../../.."
out=${TX_UNIT_OUT:-build/tx/unit}
mkdir -p "$out"
for depth in 2 4 8; do
  echo "tx unit test: building with CPU_QUEUE_DEPTH=$depth"
  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
    --top-module tb_tx_path -GDEPTH=$depth -f tests/unit/tx/tb_tx_path.f \
    --Mdir "$out/obj$depth" -o tb > "$out/build$depth.log" 2>&1
  echo "tx unit test: running with CPU_QUEUE_DEPTH=$depth"
  "$out/obj$depth/tb" | tee "$out/run$depth.log" | grep -E "^case|^latency|^completion|PASS|FAIL|Error"
  grep -q "^PASS" "$out/run$depth.log"
done
