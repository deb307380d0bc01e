#!/bin/bash
# optional argument: another root that holds the files listed in designs/mxu_cluster.json
cd "$(dirname "$0")/.." || exit 2
root=${1:-.}
work=build/checks/xcheck
mkdir -p "$work"

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
# icarus 12 leaves the kit cells' delayed_* nets undriven, so the clock gates read as unknown
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\).*/\1/p')
[ "${version:-0}" -ge 13 ] || fail "Icarus Verilog 13 or later needed, found '$(iverilog -V 2>&1 | head -1)'"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || fail "no ICG model at $cells"

files=$(python3 -c "import json; print(' '.join(json.load(open('designs/mxu_cluster.json'))['files']))") || fail "cannot read designs/mxu_cluster.json"
sources=""
for file in $files; do
  [ -f "$root/$file" ] || fail "missing $root/$file"
  sources="$sources $root/$file"
done

# the kit model prints "sorry: ifnone" for its specify blocks, which are not used here
iverilog -g2005 -s xcheck_tb -o "$work/xcheck.vvp" tests/xcheck_tb.v \
  tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v "$cells" $sources > "$work/compile.log" 2>&1
status=$?
grep -v "sorry: ifnone" "$work/compile.log"
[ $status -eq 0 ] || fail "compile error"

timeout 100 vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1
status=$?
grep -E "^(unknown|register|record) " "$work/run.log"
[ $status -eq 124 ] && fail "simulation time-out"
grep -q "^XCHECK FAIL" "$work/run.log" && { grep "^XCHECK FAIL" "$work/run.log"; exit 1; }
grep "^XCHECK PASS" "$work/run.log" || fail "no verdict from the simulation (exit $status)"
