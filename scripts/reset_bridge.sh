#!/usr/bin/env bash
# Reset bridge check and its bad case
#
# The simulator command comes from SIM_CMD, with {files} and {top} in place of the file list and the top.

set -u -o pipefail

work=${1:?usage: reset_bridge.sh WORK_DIR}
: "${SIM_CMD:?SIM_CMD names the simulator}"
here=$(cd "$(dirname "$0")/.." && pwd)
rm -rf "$work"
mkdir -p "$work"

fail() {
  echo "FAIL reset bridge check: $*"
  exit 1
}

# Run the bench on one copy of the bridge
run_case() {
  local name=$1 bridge=$2
  printf '%s\n' "$bridge" "$here/rtl/common/natron_sync.sv" "$here/rtl/common/natron_rst_sync.sv" \
    "$here/tests/unit/common/rst_bridge_tb.sv" \
    > "$work/$name.f"
  local command=${SIM_CMD//\{files\}/$work/$name.f}
  command=${command//\{top\}/rst_bridge_tb}
  echo "reset bridge: running the $name case"
  (cd "$work" && timeout 600 $command) > "$work/$name.log" 2>&1
  grep -E "^(sweep|failures|FAIL|RST)" "$work/$name.log"
}

# Check the bridge
run_case good "$here/rtl/common/natron_rst_bridge.sv"
grep -q "^RST BRIDGE PASS" "$work/good.log" || fail "the bridge failed its check"

# Check that the old scheme fails
run_case bad "$here/tests/cases/rst_bridge_bad.sv"
grep -q "^RST BRIDGE FAIL" "$work/bad.log" || fail "the check passed the bad case"
for check in edge defer; do
  grep -q "^FAIL $check:" "$work/bad.log" || fail "the bad case missed the $check check"
done
echo "reset bridge: PASS, and the bad case failed on every fault it holds"
