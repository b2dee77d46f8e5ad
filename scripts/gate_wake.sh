#!/usr/bin/env bash
# Regional gate wake check
#
# The simulator command comes from SIM_CMD, with {files} and {top} in place of the file list and the top.
# RUNS picks runs of design.json by test name (all of them when empty). EXPECT=fire turns the check around
# for a bad case: it then passes only if a wake assertion fires.

set -u -o pipefail

work=${1:?usage: gate_wake.sh WORK_DIR RTL_FILE...}
shift
: "${SIM_CMD:?SIM_CMD names the simulator}"
: "${FLOW_HOME:?FLOW_HOME is not set}"
RUNS=${RUNS:-}
EXPECT=${EXPECT:-pass}
JOBS=${JOBS:-4}
here=$(cd "$(dirname "$0")/.." && pwd)
rm -rf "$work"
mkdir -p "$work"

fail() {
  echo "FAIL gate wake check: $*"
  exit 1
}

[ $# -gt 0 ] || fail "no RTL files"

# Take the cell models of the clock gates
"$here/scripts/cell_models.sh" "$work/cells" > "$work/cells.log" 2>&1 || { cat "$work/cells.log"; fail "no cell models"; }

# List the sources: cells, RTL, the bench files of design.json and the wake assertions
python3 - "$here/design.json" "$work" "$RUNS" > "$work/runs.txt" <<'EOF' || fail "cannot read the bench of design.json"
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
with open(sys.argv[2] + "/bench_files.txt", "w") as out:
    for name in bench["files"]:
        out.write(name + "\n")
period = design["clocks"][0]["period_ns"]
wanted = sys.argv[3].split()
for entry in bench["plusargs"]:
    test = entry.split()[0].removeprefix("+test=")
    if not wanted or test in wanted:
        print(test, entry, "+period_ns=%s" % period)
EOF
[ -s "$work/runs.txt" ] || fail "no run of design.json matches '$RUNS'"
{
  for file in "$work"/cells/*.v; do
    echo "-v $file"
  done
  for file in "$@"; do
    realpath "$file"
  done
  while read -r name; do
    case $name in
      tb/natron_tl_tb.sv) echo "$here/tb/natron_gate_sva.sv"; echo "$here/$name" ;;
      *) echo "$here/$name" ;;
    esac
  done < "$work/bench_files.txt"
} > "$work/files.f"
grep -q natron_gate_sva "$work/files.f" || fail "the bench of design.json has no tb/natron_tl_tb.sv"

# Run each bench run with the assertions bound in, JOBS at a time
command=${SIM_CMD//\{files\}/$work/files.f}
command=${command//\{top\}/natron_tl_tb}
echo "== simulating $(wc -l < "$work/runs.txt") bench runs on $# RTL files, $JOBS at a time, logs in $work"
export work command
xargs -P "$JOBS" -L 1 bash -c '
  test=$1; shift
  (cd "$work" && timeout 900 bash -c "$command $*") > "$work/$test.log" 2>&1
  echo $? > "$work/$test.code"
  echo "ran $test: exit $(cat "$work/$test.code")"
' run < "$work/runs.txt"

# Judge every run
fired=0
broken=0
quiet=0
while read -r test _; do
  log=$work/$test.log
  code=$(cat "$work/$test.code" 2>/dev/null || echo none)
  grep -E 'gate wake: ' "$log" | sort | uniq -c | head -5
  if grep -q 'gate wake: .*\(closed\|still open\|stayed open\)' "$log"; then
    fired=$((fired + 1))
    echo "FIRED $test"
  elif [ "$code" = 124 ]; then
    broken=$((broken + 1)); echo "FAIL $test: passed its limit of 900 s"
  elif [ "$code" != 0 ] || ! grep -q '^BENCH PASS' "$log" || grep -q -E 'BENCH FAIL|gate wake: (no|[0-9]+ of)' "$log"; then
    broken=$((broken + 1)); echo "FAIL $test: exit $code, last line: $(tail -n 1 "$log")"
  elif ! grep -q -E 'gate wake: [0-9]+ quiet points checked' "$log"; then
    broken=$((broken + 1)); echo "FAIL $test: no count of quiet points"
  else
    points=$(grep -o -E '[0-9]+ quiet points checked' "$log" | cut -d' ' -f1)
    quiet=$((quiet + points))
    echo "PASS $test: $points quiet points checked"
  fi
done < "$work/runs.txt"

runs=$(wc -l < "$work/runs.txt")
if [ "$EXPECT" = fire ]; then
  [ "$fired" -gt 0 ] || fail "no wake assertion fired in $runs runs of the bad case"
  echo "PASS gate wake bad case: an assertion fired in $fired of $runs runs"
  exit 0
fi
[ "$fired" -eq 0 ] && [ "$broken" -eq 0 ] || fail "$fired runs fired an assertion and $broken more failed, of $runs"
[ "$quiet" -gt 0 ] || fail "no run reached a quiet point, so no gate cell was checked when idle"
echo "gate wake: $runs passed, 0 failed"
