#!/usr/bin/env bash
# Reset X check of the RTL
#
# The simulator command comes from SIM_CMD, with {files} and {top} in place of the file list and the top.
# It must simulate in four states from X.

set -u -o pipefail

work=${1:?usage: xprop.sh WORK_DIR RTL_FILE...}
shift
: "${SIM_CMD:?SIM_CMD names the simulator}"
: "${FLOW_HOME:?FLOW_HOME is not set}"
limit=${XPROP_TIMEOUT:-900}
here=$(cd "$(dirname "$0")/.." && pwd)
groups=7

fail() {
  echo "FAIL reset X check: $*"
  exit 1
}

[ $# -gt 0 ] || fail "no RTL files"
for file in "$@"; do
  [ -f "$file" ] || fail "no RTL file $file"
done
rm -rf "$work"
mkdir -p "$work"

# Take the cell models of the clock and scan wrappers
"$here/scripts/cell_models.sh" "$work/cells" || fail "no cell models"

# List the sources
{
  ls "$work"/cells/*.v
  ls "$here"/tb/models/fakeregfile_*.v
  for file in "$@"; do
    realpath "$file"
  done
  echo "$here/tests/xprop/xprop_tb.sv"
} > "$work/files.f"

# Simulate reset and the idle cycles after it
command=${SIM_CMD//\{files\}/$work/files.f}
command=${command//\{top\}/xprop_tb}
echo "== simulating $# RTL files, log in $work/sim.log"
start=$(date +%s)
(cd "$work" && timeout "$limit" bash -c "$command") 2>&1 | tee "$work/sim.log" \
  | grep -E --line-buffered '^(==|both|checking|cycle|PASS|FAIL)'
codes=("${PIPESTATUS[@]}")
echo "simulation took $(( $(date +%s) - start )) s"
[ "${codes[0]}" -eq 124 ] && fail "the simulation passed its limit of $limit s"

# Judge the output groups
passed=$(grep -c '^PASS ' "$work/sim.log")
[ "${codes[0]}" -eq 0 ] || fail "the simulator exited with ${codes[0]}, $passed of $groups output groups passed"
[ "$passed" -eq "$groups" ] || fail "$passed of $groups output groups passed"
echo "PASS reset X check: $groups of $groups output groups"
