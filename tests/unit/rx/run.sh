#!/bin/sh
# Build and run the receive path unit test
set -e
cd "$(dirname "$0")/../../.."
out=${RX_UNIT_OUT:-build/rx/unit}
mkdir -p "$out"

echo "rx unit test: building"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
  --top-module tb_rx_path -f tests/unit/rx/files.f --Mdir "$out/obj" -o tb > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }

echo "rx unit test: running"
"$out/obj/tb" | tee "$out/run.log" | grep -E "^stream|^drained|: done|ERROR|PASS|FAIL"
grep -q "^PASS" "$out/run.log"
