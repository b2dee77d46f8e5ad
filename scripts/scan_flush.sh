#!/usr/bin/env bash
# Scan flush of the stitched netlist
#
# The simulator command comes from SIM_CMD, with {files} and {top} in place of the file list and the top.

set -u -o pipefail

usage="usage: scan_flush.sh NETLIST STITCH_LOG WORK_DIR"
netlist=${1:?$usage}
stitch_log=${2:?$usage}
work=${3:?$usage}
: "${SIM_CMD:?SIM_CMD names the simulator}"
: "${FLOW_HOME:?FLOW_HOME is not set}"
limit=${SCAN_FLUSH_TIMEOUT:-3600}
here=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "FAIL scan flush: $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$stitch_log" ] || fail "no stitch log $stitch_log"
rm -rf "$work"
mkdir -p "$work"

# Trace the chains against the stitch log
# A chain that does not trace still goes to the simulation, so that its fault is seen there too.
traced=1
python3 "$here/scripts/scan_chains.py" "$netlist" "$stitch_log" "$work/chains.svh" || traced=0
[ -f "$work/chains.svh" ] || fail "no chain lengths"

# Take the cell models
"$here/scripts/cell_models.sh" "$work/cells" || fail "no cell models"

# List the sources
{
  echo "+incdir+$work"
  ls "$work"/cells/*.v
  ls "$here"/tb/models/fakeregfile_*.v
  echo "$netlist"
  echo "$here/tests/scan/scan_flush_tb.sv"
} > "$work/files.f"

# Simulate the shift
command=${SIM_CMD//\{files\}/$work/files.f}
command=${command//\{top\}/scan_flush_tb}
echo "== simulating $(basename "$netlist"), log in $work/sim.log"
start=$(date +%s)
(cd "$work" && timeout "$limit" bash -c "$command") 2>&1 | tee "$work/sim.log" | grep -E --line-buffered '^(==|shift|PASS|FAIL)'
codes=("${PIPESTATUS[@]}")
echo "simulation took $(( $(date +%s) - start )) s"
[ "${codes[0]}" -eq 124 ] && fail "the simulation passed its limit of $limit s"

# Judge the chains
passed=$(grep -c '^PASS chain' "$work/sim.log")
failed=$(grep -c '^FAIL chain' "$work/sim.log")
[ "${codes[0]}" -eq 0 ] || fail "the simulator exited with ${codes[0]}, $passed of 8 chains passed"
[ "$passed" -eq 8 ] && [ "$failed" -eq 0 ] || fail "$passed of 8 chains passed"
[ "$traced" -eq 1 ] || fail "the netlist does not trace as the stitch log gives"
echo "PASS scan flush: 8 of 8 chains"
