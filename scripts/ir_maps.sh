#!/bin/bash
# optional arguments: the levels to analyse (default: both); inputs and settings come from IR_* variables
cd "$(dirname "$0")/.." || exit 2
levels=${*:-mxu_tile mxu_cluster}
out=${IR_OUT:-build/ir_maps}
scale=${IR_SCALE:-1.25}
python=${PYTHON_EXE:-python3}
limits_dir=${IR_LIMITS_DIR:-signoff}
mkdir -p "$out"

fail() {
  echo "IR_MAPS FAIL: $*"
  exit 1
}

command -v openroad > /dev/null || fail "openroad not found"
[ -d "$FLOW_HOME/platforms/asap7" ] || fail "no ASAP7 platform under FLOW_HOME='$FLOW_HOME'"

# limit at 1 x, SRAM figures and corner from the level's limits
limits() {
  python3 -c '
import sys, tomllib
limits = tomllib.load(open(sys.argv[1], "rb"))
power = limits["power"]
print(limits["limits"]["ir_drop_pct"], power["corner"], " ".join(f"{name} {mw}" for name, mw in power["macro_mw"].items()))
' "$limits_dir/$1.limits.toml"
}

# the supply is the nominal voltage of the corner's standard cells
supply_of() {
  local lib
  lib=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_"$1"_nldm_*.lib* 2> /dev/null | head -1)
  [ -n "$lib" ] || return 1
  zcat -f "$lib" | sed -n 's/^ *nom_voltage *: *\([0-9.]*\) *;.*/\1/p' | head -1
}

# the top reads the tile's own database and power to place each tile's current
tile_odb=${IR_TILE_ODB:-build/mxu_tile/final.odb}
power_dir=${IR_POWER_DIR:-build/signoff}
[ -f "$tile_odb" ] || fail "no database $tile_odb"

for level in $levels; do
  case $level in
    mxu_tile) odb=$tile_odb ;;
    mxu_cluster) odb=${IR_CLUSTER_ODB:-build/mxu_cluster/final.odb} ;;
    *) fail "unknown level $level" ;;
  esac
  [ -f "$odb" ] || fail "no database $odb"
  read -r limit corner macro_mw <<< "$(limits $level)"
  [ -n "$macro_mw" ] || fail "$limits_dir/$level.limits.toml: no ir_drop_pct, power.corner or power.macro_mw"
  supply=$(supply_of "$corner")
  [ -n "$supply" ] || fail "no nom_voltage in the $corner Liberty"
  rm -f "$out/$level".* "$out/${level}"_V* "$out/${level}"_sources.toml

  # the map's heat data needs the GUI's heat maps, which run without a display offscreen
  QT_QPA_PLATFORM=offscreen IR_LEVEL=$level IR_ODB=$odb IR_OUT=$out IR_SCALE=$scale IR_SUPPLY=$supply \
    IR_LIMIT_PCT=$limit IR_MACRO_MW="$macro_mw" \
    IR_POWER=$power_dir/$level/power/instances.tsv IR_TILE_ODB=$tile_odb IR_TILE_POWER=$power_dir/mxu_tile/power/instances.tsv \
    IR_M8_RESISTANCE=${IR_M8_RESISTANCE:-8.4e-3} IR_M9_RESISTANCE=${IR_M9_RESISTANCE:-8.9e-3} \
    IR_BUMP_PITCH=${IR_BUMP_PITCH:-50} IR_BUMP_PAD=${IR_BUMP_PAD:-16} \
    openroad -no_init -no_splash -gui -threads 2 -exit scripts/ir_maps.tcl > "$out/$level.log" 2>&1 &
  jobs="$jobs $!"
done
for job in $jobs; do
  wait "$job"
done

status=0
for level in $levels; do
  log=$out/$level.log
  grep -E "^(power|bumps): |^ir_" "$log"
  grep -E "^Error|\[ERROR" "$log" && fail "$level: see $log"
  # the solver makes up its own sources when none lies on a node
  grep -E "PSM-007[123]\]" "$log" && fail "$level: a source lies on no node of the grid"
  [ "$(wc -l < "$out/$level.results" 2> /dev/null)" = 2 ] || fail "$level: no result for both rails in $log"
  while read -r _ net drop share limit x y inst; do
    title=$(awk -v level=$level -v net=$net -v scale=$scale -v drop=$drop -v share=$share -v limit=$limit \
      'BEGIN { printf "%s %s at %s x virus power: worst %.2f mV (%.2f%%), limit %.2f%%", level, net, scale, 1e3 * drop, share, limit }')
    $python scripts/ir_map.py "$out/${level}_$net" "$out/$level.boxes" "$out/${level}_$net.png" $net "$title" \
      "$(grep "^power: " "$log")" $x $y \
      || fail "no map for $level $net"
  done < "$out/$level.results"
  grep -q "FAIL$" "$log" && status=1
done

# the tile's drop adds to the top's, so their sum has the whole budget
if [ "$levels" = "mxu_tile mxu_cluster" ]; then
  sums=$(cat "$out/mxu_tile.results" "$out/mxu_cluster.results" | awk -v scale=$scale '
    { share[$1 " " $2] = $4; limit[$1] = $5 }
    END {
      budget = limit["mxu_tile"] + limit["mxu_cluster"]
      for (rail = 1; rail <= 2; rail++) {
        net = rail == 1 ? "VDD" : "VSS"
        sum = share["mxu_tile " net] + share["mxu_cluster " net]
        printf "ir_%s: %.3f %% (tile %.3f %% + top %.3f %%) at %s x virus power (limit %.2f %%) %s\n", net, sum,
          share["mxu_tile " net], share["mxu_cluster " net], scale, budget, sum <= budget ? "PASS" : "FAIL"
      }
    }')
  echo "$sums"
  grep -q "FAIL$" <<< "$sums" && status=1
fi
exit $status
