#!/bin/bash
# Test of the view's check arcs (flow/view_checks.tcl) on the small block of
# tests/cases/view_checks_block.v, at SS with the level's derate: at the level
# above, the rewritten view must read setup and hold into the block within
# 1.5 ps of flat timing, and no further from it than the model writer's own
# view, with sharp edges, with a slow edge at the block's inputs (40 fF on the
# net) and with a slow clock (20 fF on the clock net); and a view whose arc was
# changed must be refused. The slack out of the block's clocked output is
# printed for the record only: the step leaves the delay arcs as the model
# writer wrote them.
set -u
cd "$(dirname "$0")/.." || exit 2
out=build/checks/view_checks
rm -rf "$out"
mkdir -p "$out/good" "$out/fault"
run() {
  env "$@" sta -no_init -exit tests/view_checks.tcl
}
fail() {
  echo "view checks test: $* FAIL"
  exit 1
}
run VIEW_TEST_STEP=view VIEW_TEST_OUT=$out/good > "$out/good.log" 2>&1 || fail "the view was not written (see $out/good.log)"
grep -m 1 '^view checks:' "$out/good.log"
# a slack from the top's log: $1 the line's label
slack() {
  sed -n "s/^view test: $1 slack \(-\?[0-9.]*\) ps\$/\1/p" "$out/top.log"
}
for loads in "0 0" "40 0" "0 20"; do
  set -- $loads
  label="data load $1 fF, clock load $2 fF"
  for view in flat "$out/good/plain.lib" "$out/good/view.lib"; do
    run VIEW_TEST_STEP=top VIEW_TEST_VIEW=$view VIEW_TEST_LOAD=$1 VIEW_TEST_CLOCK_LOAD=$2 > "$out/top.log" 2>&1 ||
      fail "the top on $view did not time (see $out/top.log)"
    name=$(basename "$view" .lib)
    for item in "max" "min" "output max" "output min"; do
      value=$(slack "$item")
      [ -n "$value" ] || fail "no $item slack read on $view"
      eval "${item// /_}_$name=$value"
    done
    eval "echo \"view checks test: $label, $name: into the block setup \$max_$name hold \$min_$name ps,\
 out of it setup \$output_max_$name hold \$output_min_$name ps\""
  done
  for item in max min; do
    eval "f=\$${item}_flat p=\$${item}_plain v=\$${item}_view"
    verdict=$(awk -v f="$f" -v p="$p" -v v="$v" 'function abs(x) { return x < 0 ? -x : x }
      BEGIN { print (abs(v - f) <= 1.5 && abs(v - f) <= abs(p - f) + 0.005) ? 1 : 0 }')
    [ "$verdict" = 1 ] || fail "$label: $item slack on the view $v ps, flat $f ps, the model's own $p ps"
  done
  echo "view checks test: $label: the view is within 1.5 ps of flat timing into the block, no further than the model's own: PASS"
done
if run VIEW_TEST_STEP=view VIEW_TEST_OUT=$out/fault VIEW_TEST_FAULT=1 > "$out/fault.log" 2>&1; then
  fail "a view with a changed arc was accepted"
fi
grep -q 'in the model and .* by the search' "$out/fault.log" || fail "the changed arc was refused for another reason (see $out/fault.log)"
echo "view checks test: a view with a changed arc is refused: PASS"
