#!/usr/bin/env bash
# the test of flow/gds_pads.py on the layouts of tests/cases/gds_pads_cases.py:
# each pad case breaks M3.S.2 before and passes scripts/layout_gaps.py after,
# but for the boxed pad, which must be left, reported and fail; a router's
# single-cut via must not be touched; a block's pads grow in its own cell and
# the top's pass does not see them again; a missing input must not pass
set -u
cd "$(dirname "$0")/.."
python=${PYTHON_EXE:-python3}
dir=build/gds_pads_test
rm -rf "$dir"
mkdir -p "$dir"
"$python" tests/cases/gds_pads_cases.py "$dir" || exit 1
status=0
fail() {
    echo "gds_pads_test: $*"
    status=1
}
gaps() {
    "$python" scripts/layout_gaps.py "$1" > "$1.gaps" 2>&1
    echo $?
}

for case in free one_side boxed; do
    [ "$(gaps $dir/$case.gds)" = 1 ] && grep -q '^FAIL M3.S.2 ' $dir/$case.gds.gaps \
        || fail "$case.gds should break M3.S.2 before the change"
done

"$python" flow/gds_pads.py $dir/free.gds $dir/free_out.gds | tee $dir/free.log
[ "${PIPESTATUS[0]}" = 0 ] || fail "free.gds: exit not 0"
grep -q '2 made 38 nm tall 2 as 2/2 nm; 0 left' $dir/free.log || fail "free.gds: both pads should grow 2 nm each way"
[ "$(gaps $dir/free_out.gds)" = 0 ] || fail "free.gds: the result should pass layout_gaps"

"$python" flow/gds_pads.py $dir/one_side.gds $dir/one_side_out.gds | tee $dir/one_side.log
[ "${PIPESTATUS[0]}" = 0 ] || fail "one_side.gds: exit not 0"
grep -q '1 made 38 nm tall 1 as 3/1 nm; 0 left' $dir/one_side.log || fail "one_side.gds: the pad should grow 3 nm down and 1 up"
[ "$(gaps $dir/one_side_out.gds)" = 0 ] || fail "one_side.gds: the result should pass layout_gaps"

"$python" flow/gds_pads.py $dir/boxed.gds $dir/boxed_out.gds | tee $dir/boxed.log
[ "${PIPESTATUS[0]}" = 1 ] || fail "boxed.gds: a pad left short should exit 1"
grep -q '0 made 38 nm tall ; 1 left' $dir/boxed.log || fail "boxed.gds: the pad should be left and counted"
[ "$(gaps $dir/boxed_out.gds)" = 1 ] || fail "boxed.gds: the result should still break M3.S.2"

"$python" flow/gds_pads.py $dir/single.gds $dir/single_out.gds | tee $dir/single.log
[ "${PIPESTATUS[0]}" = 0 ] || fail "single.gds: exit not 0"
grep -q ': 0 via-array pads' $dir/single.log || fail "single.gds: a single-cut via is no grid pad"

"$python" flow/gds_pads.py $dir/hier.gds $dir/hier_out.gds top block | tee $dir/hier.log
[ "${PIPESTATUS[0]}" = 0 ] || fail "hier.gds: exit not 0"
[ "$(sed -n 1p $dir/hier.log | cut -d: -f2)" = " block" ] || fail "hier.gds: the block should be widened first"
grep -q '^gds_pads: block: 1 via-array pads .* 1 made' $dir/hier.log || fail "hier.gds: the block's pad should grow in its cell"
grep -q '^gds_pads: top: 1 via-array pads .* 1 made' $dir/hier.log || fail "hier.gds: the top should find only its own pad"
[ "$(gaps $dir/hier_out.gds)" = 0 ] || fail "hier.gds: the result should pass layout_gaps"

"$python" flow/gds_pads.py $dir/none.gds $dir/none_out.gds > $dir/none.log 2>&1
[ $? = 2 ] || fail "a missing input should exit 2"

[ "$status" = 0 ] && echo "gds_pads_test: passed"
exit $status
