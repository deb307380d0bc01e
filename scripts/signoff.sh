#!/usr/bin/env bash
# the sign-off command on both levels, then the project's own checks on the
# final databases; one line a check and a closing tally
set -u
cd "$(dirname "$0")/.."

# usage:
#   scripts/signoff.sh               both levels' sign-off, then the project's checks, then the tally
#   scripts/signoff.sh level LEVEL   one level's sign-off alone; its verdict goes to build/checks,
#                                    and the script exits 0 either way (make signoff goes on)
#   scripts/signoff.sh own           the project's checks, then the tally over every verdict in
#                                    build/checks, both levels' among them (a missing one fails)
# OWN_CHECKS_ONLY=1 with no argument runs the project's checks alone, on the
# sign-off runs already in build/, and tallies those; SIGNOFF_THREADS sets
# the sign-off command's -j
mode=${1:-all}
out=build/checks
mkdir -p "$out"
if [ "$mode" = all ]; then
    rm -f "$out"/*.verdict
fi
names=()

check() {
    local name=$1
    shift
    local start=$SECONDS
    names+=("$name")
    if "$@" > "$out/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" | tee "$out/$name.verdict"
    else
        echo "FAIL $name ($((SECONDS - start)) s)" | tee "$out/$name.verdict"
    fi
}

openroad_check() {
    local name=$1 variable=$2 odb=$3 script=$4
    check "$name" env "$variable=$odb" openroad -no_init -exit "$script"
}

# the sign-off command on one level; it exits 0 on SIGNOFF OPEN and PARTIAL
# too, so only a last line of SIGNOFF PASS counts as passed here
signoff_pass() {
    local log
    log=$(mktemp)
    signoff run "$@" ${SIGNOFF_THREADS:+-j "$SIGNOFF_THREADS"} > "$log" 2>&1
    local status=$?
    cat "$log"
    local verdict
    verdict=$(tail -n 1 "$log")
    rm -f "$log"
    [ "$status" -eq 0 ] && [[ $verdict == "SIGNOFF PASS"* ]]
}

level_name() {
    case $1 in
        mxu_tile) echo signoff_tile ;;
        mxu_cluster) echo signoff_cluster ;;
        *) echo "signoff.sh: unknown level $1" >&2; exit 2 ;;
    esac
}

case $mode in
    level)
        name=$(level_name "${2:-}") || exit 2
        rm -f "$out/$name.verdict"
        check "$name" signoff_pass "signoff/$2.toml"
        exit 0 ;;
    own)
        rm -f $(ls "$out"/*.verdict 2>/dev/null | grep -v '/signoff_[a-z]*\.verdict$')
        for name in signoff_tile signoff_cluster; do
            names+=("$name")
            if [ ! -f "$out/$name.verdict" ]; then
                echo "FAIL $name (no verdict in $out)" | tee "$out/$name.verdict"
            fi
        done ;;
    all)
        # sign-off, the tile first since the cluster reads its power and its verdict
        if [ "${OWN_CHECKS_ONLY:-0}" != 1 ]; then
            check signoff_tile signoff_pass signoff/mxu_tile.toml
            check signoff_cluster signoff_pass signoff/mxu_cluster.toml
        fi ;;
    *)
        echo "signoff.sh: unknown mode $mode" >&2
        exit 2 ;;
esac

# own checks
check reset_xcheck scripts/xcheck.sh
check fill_latency scripts/fill_latency.sh
check scan_shift scripts/scan_shift.sh build/mxu_tile/final.v build/mxu_cluster/final.v
check flat_timing scripts/flat_timing.sh
check slvt_share scripts/slvt_share.py build/mxu_tile/final.v build/mxu_cluster/final.v
check utilization_tile_placed env UTIL_STAGE=placed UTIL_ODB=build/flow/results/asap7/mxu_tile/base/3_place.odb \
    openroad -no_init -exit scripts/utilization.tcl
openroad_check utilization_tile_final UTIL_ODB build/mxu_tile/final.odb scripts/utilization.tcl
openroad_check utilization_cluster_final UTIL_ODB build/mxu_cluster/final.odb scripts/utilization.tcl
openroad_check channel_width CHANNEL_ODB build/mxu_cluster/final.odb scripts/channel_width.tcl
openroad_check pins_tile PIN_ODB build/mxu_tile/final.odb scripts/pin_check.tcl
openroad_check pins_cluster PIN_ODB build/mxu_cluster/final.odb scripts/pin_check.tcl
check ir_maps scripts/ir_maps.sh
check dft_report python3 scripts/dft_report.py build/mxu_tile/final.v build/mxu_cluster/final.v
check accumulate_loop sta -no_init -no_splash -exit scripts/accumulate_loop.tcl
check layout_gaps_tile "${PYTHON_EXE:-python3}" scripts/layout_gaps.py build/mxu_tile/layout.gds --threads 4
check layout_gaps_cluster "${PYTHON_EXE:-python3}" scripts/layout_gaps.py build/mxu_cluster/layout.gds --threads 4

passed=$(cat "$out"/*.verdict | grep -c '^PASS')
failed=$(cat "$out"/*.verdict | grep -c '^FAIL')
echo "signoff: $passed passed, $failed failed; logs in $out"
[ "$failed" -eq 0 ] && [ "$passed" -eq "${#names[@]}" ]
