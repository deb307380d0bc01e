#!/bin/bash
# per-rail IR maps at 1.25 x virus power, drawn from the sign-off runs' own
# voltage files; the tile's worst drop adds to the top's, and the sum per rail
# must stay within both levels' limits together
cd "$(dirname "$0")/.." || exit 2
out=${IR_OUT:-runs}
scale=${IR_SCALE:-1.25}
signoff_dir=${IR_SIGNOFF_DIR:-build/signoff}
limits_dir=${IR_LIMITS_DIR:-signoff}
python=${PYTHON_EXE:-python3}

fail() {
  echo "IR_MAPS FAIL: $*"
  exit 1
}

limit_of() {
  python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["limits"]["ir_drop_pct"])' \
    "$limits_dir/$1.limits.toml" 2> /dev/null
}

# the supply is sign-off's own, from the script of its solver run
supply_of() {
  sed -n 's/^set ::so::volts "\([0-9.]*\)"$/\1/p' "$1" | head -1
}

declare -A share
for level in mxu_tile mxu_cluster; do
  limit=$(limit_of $level)
  # the run that wrote the voltage files, for the titles
  case $level in
    mxu_tile) run=${IR_RUN_TILE:-sign-off voltages} ;;
    mxu_cluster) run=${IR_RUN_CLUSTER:-sign-off voltages} ;;
  esac
  [ -n "$limit" ] || fail "no ir_drop_pct in $limits_dir/$level.limits.toml"
  for net in VDD VSS; do
    csv=$signoff_dir/$level/ir/$net.voltage.csv
    [ -s "$csv" ] || fail "no $csv (the ir check of a whole signoff run writes it)"
    supply=$(supply_of "$signoff_dir/$level/ir/$net.tcl")
    [ -n "$supply" ] || fail "no supply in $signoff_dir/$level/ir/$net.tcl"
    worst=$(awk -F, -v net=$net -v supply=$supply -v scale=$scale '
      NR == 1 { if ($6 != "Voltage") bad = 1; next }
      $6 !~ /^[0-9.eE+-]+$/ { bad = 1; exit }
      { drop = (net == "VDD" ? supply - $6 : $6); if (drop < 0) drop = -drop; drop *= scale
        if (drop > worst) { worst = drop; where = $1 " (" $4 ", " $5 ")" } ; count++ }
      END { if (bad || !count) exit 1; printf "%.6f %s", worst, where }' "$csv") || fail "cannot read $csv"
    read -r drop where <<< "$worst"
    pct=$(awk -v d=$drop -v s=$supply 'BEGIN { printf "%.3f", 100 * d / s }')
    level_limit=$(awk -v l=$limit -v k=$scale 'BEGIN { printf "%.2f", l * k }')
    share[$level,$net]=$pct
    title=$(printf "%s %s at %s x virus power: worst %.2f mV (%s%%), limit %s%%, %s" \
      $level $net $scale "$(awk -v d=$drop 'BEGIN { print 1e3 * d }')" $pct $level_limit "$run")
    echo "ir_map: $title, worst at $where"
    $python scripts/ir_map.py "$csv" $net $supply $scale "$out/${level}_ir_${net,,}.png" "$title" \
      || fail "no map for $level $net"
  done
done

status=0
budget=$(awk -v a=$(limit_of mxu_tile) -v b=$(limit_of mxu_cluster) -v k=$scale 'BEGIN { printf "%.2f", (a + b) * k }')
for net in VDD VSS; do
  verdict=$(awk -v t=${share[mxu_tile,$net]} -v c=${share[mxu_cluster,$net]} -v b=$budget \
    'BEGIN { printf "%.3f %% (tile %.3f %% + top %.3f %%), limit %.2f %% %s", t + c, t, c, b, (t + c <= b ? "PASS" : "FAIL") }')
  echo "ir_$net: $verdict at $scale x virus power"
  grep -q "FAIL$" <<< "$verdict" && status=1
done
exit $status
