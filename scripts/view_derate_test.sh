#!/bin/bash
# Test of the view derate (flow/view_derate.tcl) on the small block of
# tests/cases/view_derate_block.v: the rewritten view must read the level
# above's setup and hold into the block closer to flat timing than the model
# writer's own view, and a view whose arc was changed must be refused.
set -u
cd "$(dirname "$0")/.." || exit 2
out=build/checks/view_derate
rm -rf "$out"
mkdir -p "$out/good" "$out/fault"
run() {
  env "$@" sta -no_init -exit tests/view_derate.tcl
}
fail() {
  echo "view derate test: $* FAIL"
  exit 1
}
run VIEW_TEST_STEP=view VIEW_TEST_OUT=$out/good > "$out/good.log" 2>&1 || fail "the view was not written (see $out/good.log)"
grep -m 1 '^view derate:' "$out/good.log"
for view in flat "$out/good/plain.lib" "$out/good/view.lib"; do
  run VIEW_TEST_STEP=top VIEW_TEST_VIEW=$view > "$out/top.log" 2>&1 || fail "the top on $view did not time (see $out/top.log)"
  max=$(sed -n 's/^view test: max slack \(-\?[0-9.]*\) ps$/\1/p' "$out/top.log")
  min=$(sed -n 's/^view test: min slack \(-\?[0-9.]*\) ps$/\1/p' "$out/top.log")
  [ -n "$max" ] && [ -n "$min" ] || fail "no slack read on $view"
  echo "view derate test: $(basename "$view"): setup slack $max ps, hold slack $min ps"
  eval "max_$(basename "$view" .lib)=$max min_$(basename "$view" .lib)=$min"
done
closer=$(awk -v f="$max_flat" -v p="$max_plain" -v v="$max_view" -v g="$min_flat" -v q="$min_plain" -v w="$min_view" \
  'BEGIN { d = (v - f) ^ 2; e = (p - f) ^ 2; h = (w - g) ^ 2; k = (q - g) ^ 2; print (d < e && h < k && v >= f - 0.5 && w >= g - 0.5) ? 1 : 0 }')
[ "$closer" = 1 ] || fail "the derated view is not closer to flat timing than the model's own"
echo "view derate test: the derated view reads setup and hold closer to flat timing than the model's own: PASS"
if run VIEW_TEST_STEP=view VIEW_TEST_OUT=$out/fault VIEW_TEST_FAULT=1 > "$out/fault.log" 2>&1; then
  fail "a view with a changed arc was accepted"
fi
grep -q 'in the model and .* by the search' "$out/fault.log" || fail "the changed arc was refused for another reason (see $out/fault.log)"
echo "view derate test: a view with a changed arc is refused: PASS"
