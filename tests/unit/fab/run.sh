#!/bin/sh
# Build and run the fabric bridge unit test at every queue depth
set -e
cd "$(dirname "$0")/../../.."
out=${FAB_UNIT_OUT:-build/fab/unit}
mkdir -p "$out"
status=0
for depth in 2 4 8; do
  echo "fab unit test: building with CPU_QUEUE_DEPTH=$depth"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
    --top-module fab_bridge_tb -GDEPTH=$depth -f tests/unit/fab/files.f \
    --Mdir "$out/obj$depth" -o tb > "$out/build$depth.log" 2>&1 \
    || { tail -20 "$out/build$depth.log"; exit 1; }
  echo "fab unit test: running with CPU_QUEUE_DEPTH=$depth"
  "$out/obj$depth/tb" 2>&1 | tee "$out/run$depth.log" | grep -v "^- " | sed 's/^/  /'
  grep -q "^PASS" "$out/run$depth.log" || status=1
done
exit $status
