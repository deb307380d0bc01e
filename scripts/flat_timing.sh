#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-slow fast}
jobs=${FLAT_JOBS:-4}
export FLAT_REPORTS=${FLAT_REPORTS:-$root/build/flat_timing}
mkdir -p "$FLAT_REPORTS"

# Each mode and corner is timed in a session of its own, at most $jobs at a
# time, so that no latency or clock-to-output mixes corners.
running=0
for mode in $modes; do
  for corner in $corners; do
    FLAT_MODE=$mode FLAT_CORNER=$corner sta -no_init -no_splash -exit "$root/scripts/flat_timing.tcl" \
      > "$FLAT_REPORTS/${mode}_$corner.log" 2>&1 &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
  done
done
wait

# results of every session; one without its closing line failed to run
status=0
for mode in $modes; do
  for corner in $corners; do
    log=$FLAT_REPORTS/${mode}_$corner.log
    grep -E '^(flat |  )' "$log"
    if ! grep -q "^flat timing $mode $corner: all passed" "$log"; then
      status=1
      grep -q "^flat timing $mode $corner: .* failed" "$log" || echo "flat timing $mode $corner: did not finish, see $log"
    fi
  done
done
exit $status
