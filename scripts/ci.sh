#!/usr/bin/env bash
# checks of every landing, in three parallel lanes; one line a check and a closing tally
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"

# run a check, log it, and leave its verdict in a file
check() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" > "$out/$name.verdict"
    else
        echo "FAIL $name ($((SECONDS - start)) s)" > "$out/$name.verdict"
        return 1
    fi
}

# a signoff run passes on PARTIAL or OPEN, never on FAIL or ERROR
signoff_check() {
    local name=$1
    shift
    check "$name" signoff run "$@" -j 4 --out "$out/$name"
}

function_lane() {
    signoff_check function_cluster signoff/mxu_cluster.toml --only lock,design,bench,coverage,mutants
    signoff_check function_tile signoff/mxu_tile.toml --only lock,design,bench,coverage,mutants
}

tile_lane() {
    check tile_global_place make ci-flow || return 1
    signoff_check early_tile signoff/mxu_tile.toml --early build/mxu_tile/placed.odb
}

cluster_lane() {
    check reset_xcheck scripts/xcheck.sh
    check fill_latency scripts/fill_latency.sh
    check view_checks scripts/view_checks_test.sh
    check layout_gaps scripts/layout_gaps_test.sh
    check gds_pads scripts/gds_pads_test.sh
    check cluster_synth make cluster-synth-view || return 1
    signoff_check early_cluster signoff/mxu_cluster.toml --early build/mxu_cluster/synth.v
}

names="function_cluster function_tile tile_global_place early_tile reset_xcheck fill_latency view_checks layout_gaps gds_pads cluster_synth early_cluster"
rm -f "$out"/*.verdict

function_lane &
tile_lane &
cluster_lane &
wait

passed=0
failed=0
for name in $names; do
    if [ -f "$out/$name.verdict" ]; then
        cat "$out/$name.verdict"
        if grep -q '^PASS' "$out/$name.verdict"; then
            passed=$((passed + 1))
            continue
        fi
    else
        echo "FAIL $name (not run, an earlier step of its lane failed)"
    fi
    failed=$((failed + 1))
    if [ -f "$out/$name.log" ]; then
        echo "-- last lines of $out/$name.log"
        tail -n 30 "$out/$name.log"
    fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
