#!/bin/sh
# Build and run the engine unit tests
set -e
cd "$(dirname "$0")/../../.."
out=${OUT:-build/engine/unit}
mkdir -p "$out"
flags="--binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style"
engine="rtl/engine/bundle_pkg.sv rtl/engine/fc_sampler.sv rtl/engine/oce.sv rtl/engine/lockstep.sv rtl/engine/engine.sv"
tx="rtl/common/natron_ecc_pkg.sv rtl/common/natron_ecc_enc.sv rtl/common/natron_ecc_dec.sv rtl/common/natron_sync.sv
  rtl/common/natron_gray_sync.sv rtl/common/natron_ram_64x64.sv rtl/common/natron_ram_128x64.sv
  tb/models/fakeregfile_64x64.v tb/models/fakeregfile_128x64.v rtl/tx/tx_head_pair.sv rtl/tx/mmio_queue.sv
  rtl/tx/ur_cpl_queue.sv rtl/tx/tx_hdr_queue.sv rtl/tx/tx_payload_queue.sv rtl/tx/tx_header_gen.sv
  rtl/tx/tx_framer.sv rtl/tx/tx_path.sv"

# Check the engine alone
echo "engine unit test: building"
verilator $flags --timescale 1ns/1ps --top-module engine_tb rtl/natron_pkg.sv $engine \
  tests/unit/engine/engine_tb.sv --Mdir "$out/engine" -o tb > "$out/engine_build.log" 2>&1
echo "engine unit test: running"
"$out/engine/tb" +verilator+error+limit+1000 | tee "$out/engine_run.log" | grep -E "^\[|^  |Error|PASS|FAIL"
grep -q "^ENGINE PASS" "$out/engine_run.log"

# Time the link-down discard of full queues with the transmit path at every queue depth
status=0
for depth in 2 4 8; do
  echo "discard time: building with CPU_QUEUE_DEPTH=$depth"
  verilator $flags --timescale 1ps/1ps --top-module discard_time_tb -GDEPTH=$depth rtl/natron_pkg.sv $tx $engine \
    tests/unit/engine/discard_time_tb.sv --Mdir "$out/discard$depth" -o tb > "$out/discard_build$depth.log" 2>&1
  echo "discard time: running with CPU_QUEUE_DEPTH=$depth"
  "$out/discard$depth/tb" +verilator+error+limit+1000 | tee "$out/discard_run$depth.log" \
    | grep -E "^case|^  |Error|PASS|FAIL"
  grep -q "^DISCARD PASS" "$out/discard_run$depth.log" || status=1
done
exit $status
