#!/usr/bin/env bash
# Far-domain reset edge check of the whole block
#
# The simulator command comes from SIM_CMD, with {files} and {top} in place of the file list and the top.
# The bench reaches the two applied far-domain resets inside the block, so it stays out of the sign-off bench.

set -u -o pipefail

work=${1:?usage: reset_edge.sh WORK_DIR RTL_FILE...}
shift
: "${SIM_CMD:?SIM_CMD names the simulator}"
: "${FLOW_HOME:?FLOW_HOME is not set}"
here=$(cd "$(dirname "$0")/.." && pwd)
rm -rf "$work"
mkdir -p "$work"

fail() {
  echo "FAIL reset edge check: $*"
  exit 1
}

[ $# -gt 0 ] || fail "no RTL files"

# Take the cell models of the clock and scan wrappers
"$here/scripts/cell_models.sh" "$work/cells" || fail "no cell models"

# List the sources
{
  ls "$work"/cells/*.v
  ls "$here"/tb/models/fakeregfile_*.v
  for file in "$@"; do
    realpath "$file"
  done
  echo "$here/tb/natron_reset_edge_tb.sv"
} > "$work/files.f"

# Sweep both resets over 16 phases of the other clock
command=${SIM_CMD//\{files\}/$work/files.f}
command=${command//\{top\}/natron_reset_edge_tb}
echo "== simulating $# RTL files, log in $work/sim.log"
(cd "$work" && timeout 900 bash -c "$command") > "$work/sim.log" 2>&1
code=$?
grep -E '^(PASS|FAIL|CHECK FAILED|BENCH)' "$work/sim.log" | tail -8
[ "$code" -eq 124 ] && fail "the simulation passed its limit of 900 s"
[ "$code" -eq 0 ] || fail "the simulator exited with $code"
grep -q '^BENCH PASS' "$work/sim.log" || fail "a far-domain reset changed away from its clock edge"
echo "PASS reset edge check: $(grep -c '^PASS ' "$work/sim.log") sweeps"
