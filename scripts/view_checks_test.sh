#!/bin/bash
# Test of the view's check arcs (flow/view_checks.tcl) on the small block of
# tests/cases/view_checks_block.v, at SS with the level's derate: at the level
# above, the rewritten view must read setup and hold into the block within
# 1.5 ps of flat timing, with a sharp edge at the block's inputs and with a slow
# one (a 40 fF load on the net), where the model writer's own view reads them
# further off; and a view whose arc was changed must be refused.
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
for load in 0 40; do
  for view in flat "$out/good/plain.lib" "$out/good/view.lib"; do
    run VIEW_TEST_STEP=top VIEW_TEST_VIEW=$view VIEW_TEST_LOAD=$load > "$out/top.log" 2>&1 ||
      fail "the top on $view did not time (see $out/top.log)"
    max=$(sed -n 's/^view test: max slack \(-\?[0-9.]*\) ps$/\1/p' "$out/top.log")
    min=$(sed -n 's/^view test: min slack \(-\?[0-9.]*\) ps$/\1/p' "$out/top.log")
    [ -n "$max" ] && [ -n "$min" ] || fail "no slack read on $view"
    name=$(basename "$view" .lib)
    echo "view checks test: load $load fF, $name: setup slack $max ps, hold slack $min ps"
    eval "max_$name=$max min_$name=$min"
  done
  verdict=$(awk -v f="$max_flat" -v p="$max_plain" -v v="$max_view" -v g="$min_flat" -v q="$min_plain" -v w="$min_view" \
    'function abs(x) { return x < 0 ? -x : x }
     BEGIN { print (abs(v - f) <= 1.5 && abs(w - g) <= 1.5 && abs(p - f) > abs(v - f) && abs(q - g) > abs(w - g)) ? 1 : 0 }')
  [ "$verdict" = 1 ] || fail "load $load fF: the view is not within 1.5 ps of flat timing, or no closer than the model's own"
  echo "view checks test: load $load fF: the view is within 1.5 ps of flat timing at setup and hold, closer than the model's own: PASS"
done
if run VIEW_TEST_STEP=view VIEW_TEST_OUT=$out/fault VIEW_TEST_FAULT=1 > "$out/fault.log" 2>&1; then
  fail "a view with a changed arc was accepted"
fi
grep -q 'in the model and .* by the search' "$out/fault.log" || fail "the changed arc was refused for another reason (see $out/fault.log)"
echo "view checks test: a view with a changed arc is refused: PASS"
