#!/usr/bin/env bash
# the test of scripts/layout_gaps.py: on the layouts that
# tests/cases/layout_gaps_cases.py writes, bad.gds must fail on each rule it
# breaks and on no other, good.gds must pass, and a missing GDS must not pass
set -u
cd "$(dirname "$0")/.."
python=${PYTHON_EXE:-python3}
dir=build/layout_gaps_test
rm -rf "$dir"
mkdir -p "$dir"
"$python" tests/cases/layout_gaps_cases.py "$dir" || exit 1
status=0

"$python" scripts/layout_gaps.py "$dir/bad.gds" > "$dir/bad.txt"
rc=$?
cat "$dir/bad.txt"
expected="M4.W.3 M5.W.3 M6.W.3 M7.W.3 M2.S.2 M2.S.3 M2.S.4 M2.S.3-4 M3.S.2 M8.S.2 M8.S.3 M9.S.2 M9.S.3"
failed=$(awk '$1 == "FAIL" {print $2}' "$dir/bad.txt" | tr '\n' ' ' | sed 's/ $//')
if [ "$rc" -ne 1 ] || [ "$failed" != "$expected" ]; then
    echo "layout_gaps_test: bad.gds gave exit $rc and failed [$failed], expected exit 1 and [$expected]"
    status=1
fi
for rule in $expected; do
    if ! grep -q "^FAIL $rule 1 " "$dir/bad.txt"; then
        echo "layout_gaps_test: bad.gds should break $rule once"
        status=1
    fi
done

"$python" scripts/layout_gaps.py "$dir/good.gds" > "$dir/good.txt"
rc=$?
cat "$dir/good.txt"
if [ "$rc" -ne 0 ] || grep -q '^FAIL' "$dir/good.txt"; then
    echo "layout_gaps_test: good.gds gave exit $rc, expected 0 and no FAIL line"
    status=1
fi

"$python" scripts/layout_gaps.py "$dir/none.gds" > "$dir/none.txt" 2>&1
rc=$?
cat "$dir/none.txt"
if [ "$rc" -ne 2 ]; then
    echo "layout_gaps_test: a missing GDS gave exit $rc, expected 2"
    status=1
fi
[ "$status" -eq 0 ] && echo "layout_gaps_test: passed"
exit $status
