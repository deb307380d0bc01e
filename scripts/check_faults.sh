#!/bin/bash
set -u
cd "$(dirname "$0")/.." || exit 2
faults=build/faults
mkdir -p "$faults"
missed=0

stop() {
  echo "check faults: $*"
  exit 2
}

fresh() {
  rm -rf "${faults:?}/$1"
  mkdir -p "$faults/$1"
}

planted() {
  cmp -s "$1" "$2" && stop "no fault planted in $2"
}

# Some checks fail on the hand-off for reasons of their own, so a non-zero exit
# alone proves nothing. A fault counts as caught only when the check also
# prints the failing line of the judgement that the fault breaks.
run_check() {
  local name=$1 pattern=$2
  shift 2
  "$@" > "$faults/$name.log" 2>&1
  local status=$?
  local line
  line=$(grep -m 1 -E "$pattern" "$faults/$name.log")
  if [ $status -ne 0 ] && [ -n "$line" ]; then
    echo "FAULT CAUGHT $name: $line"
  else
    echo "FAULT MISSED $name"
    missed=$((missed + 1))
  fi
}

# xcheck.sh and fill_latency.sh always work in build/checks/NAME, which holds
# the last run on the real RTL, so that folder is set aside meanwhile
set_aside() {
  rm -rf "$faults/kept/$1"
  mkdir -p "$faults/kept"
  [ -d "build/checks/$1" ] && mv "build/checks/$1" "$faults/kept/$1"
}
put_back() {
  rm -rf "$faults/$1/work"
  [ -d "build/checks/$1" ] && mv "build/checks/$1" "$faults/$1/work"
  [ -d "$faults/kept/$1" ] && mv "$faults/kept/$1" "build/checks/$1"
}
# folders left aside by a stopped run
for name in xcheck fill_latency; do
  [ -d "$faults/kept/$name" ] && [ ! -d "build/checks/$name" ] && mv "$faults/kept/$name" "build/checks/$name"
done

openroad_edit() {
  local script=$1
  shift
  env "$@" openroad -no_init -no_splash -exit "$script" > "$script.log" 2>&1 || stop "$script failed, see $script.log"
}

layout_faults() {
  # one cluster north pin drawn 0.064 um wide again, and on the tile an M2 wire's
  # tip 20 nm from a wide shape's side, beside the die's south-west corner
  fresh layout_gaps
  "${PYTHON_EXE:-python3}" - build/mxu_cluster/layout.gds $faults/layout_gaps/cluster.gds \
      build/mxu_tile/layout.gds $faults/layout_gaps/tile.gds <<'PLANT' || stop "cannot plant the layout faults"
import sys
import klayout.db as db
cluster_in, cluster_out, tile_in, tile_out = sys.argv[1:5]
layout = db.Layout()
layout.read(cluster_in)
top = layout.top_cells()[0]
nm = lambda value: int(round(value / 1000.0 / layout.dbu))
# the pins' shapes lie on M7's pin datatype, 70/251
pin_shapes = top.shapes(layout.layer(70, 251))
top_y = top.bbox().top
pins = [shape for shape in pin_shapes.each() if shape.is_box() and shape.box.width() == nm(32) and shape.box.top == top_y]
if not pins:
    sys.exit("no 32 nm M7 pin at the cluster's north edge")
pin = pins[0].box
pins[0].box = db.Box(pin.left - nm(16), pin.bottom, pin.right + nm(16), pin.top)
layout.write(cluster_out)
layout = db.Layout()
layout.read(tile_in)
top = layout.top_cells()[0]
nm = lambda value: int(round(value / 1000.0 / layout.dbu))
m2 = top.shapes(layout.layer(20, 0))
x, y = top.bbox().left - nm(2000), top.bbox().bottom - nm(2000)
m2.insert(db.Box(x, y, x + nm(500), y + nm(18)))
m2.insert(db.Box(x + nm(520), y - nm(200), x + nm(700), y + nm(200)))
layout.write(tile_out)
PLANT
  run_check layout_gaps_cluster '^FAIL M7\.W\.3 1 ' \
    "${PYTHON_EXE:-python3}" scripts/layout_gaps.py $faults/layout_gaps/cluster.gds --threads 4
  run_check layout_gaps_tile '^FAIL M2\.S\.2 1 ' \
    "${PYTHON_EXE:-python3}" scripts/layout_gaps.py $faults/layout_gaps/tile.gds --threads 4
}

# CHECK_FAULTS_ONLY=layout plants and runs the layout faults alone, on the
# hand-off layouts, without copying the other inputs
if [ "${CHECK_FAULTS_ONLY:-}" = layout ]; then
  layout_faults
  [ $missed -eq 0 ]
  exit
fi

# inputs, copied once, since a running flow may replace them
fresh inputs
for level in mxu_tile mxu_cluster; do
  for file in final.v final.odb final.spef; do
    [ -s build/$level/$file ] || stop "missing build/$level/$file"
    cp build/$level/$file $faults/inputs/${level}_$file
  done
done
placed=build/flow/results/asap7/mxu_tile/base/3_place.odb
[ -s $placed ] || stop "missing $placed"
cp $placed $faults/inputs/mxu_tile_placed.odb
tile_netlist=$faults/inputs/mxu_tile_final.v
cluster_netlist=$faults/inputs/mxu_cluster_final.v
tile_spef=$faults/inputs/mxu_tile_final.spef
cluster_spef=$faults/inputs/mxu_cluster_final.spef

# scan chain cut
fresh scan_shift
perl -0pe 's/(\.D\(([^()]+)\),\s*\.SE\([^()]+\),\s*\.SI\()[^()]+(\)\);)/$1$2$3/' $tile_netlist \
  > $faults/scan_shift/final.v
planted $tile_netlist $faults/scan_shift/final.v
run_check scan_shift '^mxu_tile scan chain [0-9]+: .*FAIL$' \
  env SCAN_SHIFT_LEVELS=mxu_tile SCAN_SHIFT_WORK=$faults/scan_shift/work scripts/scan_shift.sh $faults/scan_shift/final.v

# The trace above finds a cut before anything is simulated. A flop whose scan
# enable is tied low leaves the traced chain whole, so only the shift can catch it.
fresh scan_shift_enable
perl -0pe 's/(\\g_lane\[0\]\.u_lane\.accumulator\[5\]\S* +\([^;]*?\.SE\()[^()]+(\))/${1}1\x27b0$2/' $tile_netlist \
  > $faults/scan_shift_enable/final.v
planted $tile_netlist $faults/scan_shift_enable/final.v
run_check scan_shift_enable '^mxu_tile scan chain [0-9]+: [1-9][0-9]* of [0-9]+ bits wrong .*FAIL$' \
  env SCAN_SHIFT_LEVELS=mxu_tile SCAN_SHIFT_WORK=$faults/scan_shift_enable/work scripts/scan_shift.sh \
  $faults/scan_shift_enable/final.v

# core clock too fast
fresh flat_timing
sed -E 's/^(create_clock -name clk -period )888 /\1700 /' constraints/mxu_cluster_func.sdc \
  > $faults/flat_timing/mxu_cluster_func.sdc
planted constraints/mxu_cluster_func.sdc $faults/flat_timing/mxu_cluster_func.sdc
run_check flat_timing '^flat setup WNS func slow: .*FAIL$' \
  env FLAT_MODES=func FLAT_CORNERS=slow FLAT_JOBS=1 FLAT_SDC=$faults/flat_timing/mxu_cluster_func.sdc \
  FLAT_REPORTS=$PWD/$faults/flat_timing/reports TILE_NETLIST=$tile_netlist TILE_SPEF=$tile_spef \
  CLUSTER_NETLIST=$cluster_netlist CLUSTER_SPEF=$cluster_spef scripts/flat_timing.sh

# every RVT and LVT cell made SLVT
fresh slvt_share
for level in mxu_tile mxu_cluster; do
  sed -E 's/_ASAP7_75t_[LR]\b/_ASAP7_75t_SL/g' $faults/inputs/${level}_final.v > $faults/slvt_share/$level.v
  planted $faults/inputs/${level}_final.v $faults/slvt_share/$level.v
done
run_check slvt_share '^slvt share .*FAIL$' \
  python3 scripts/slvt_share.py $faults/slvt_share/mxu_tile.v $faults/slvt_share/mxu_cluster.v

# placed tile on a floorplan at 43% instead of 53%
fresh utilization
cat > $faults/utilization/floorplan.tcl << 'EOF'
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
puts "core before: [[$block getCoreArea] dx] x [[$block getCoreArea] dy]"
initialize_floorplan -utilization 43 -aspect_ratio 0.5 -core_space 2.16 -site asap7sc7p5t
puts "core after: [[$block getCoreArea] dx] x [[$block getCoreArea] dy]"
write_db $::env(FAULT_OUT)
EOF
openroad_edit $faults/utilization/floorplan.tcl FAULT_IN=$faults/inputs/mxu_tile_placed.odb \
  FAULT_OUT=$faults/utilization/placed.odb
run_check utilization '^utilization mxu_tile placed: .*FAIL$' \
  env UTIL_STAGE=placed UTIL_ODB=$faults/utilization/placed.odb openroad -no_init -exit scripts/utilization.tcl

# placed tile with a die half as wide again, its rows as they were
fresh utilization_outline
cat > $faults/utilization_outline/die.tcl << 'EOF'
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
puts "die before: [$die dx] x [$die dy], core [[$block getCoreArea] dx] x [[$block getCoreArea] dy]"
$block setDieArea [odb::Rect x [$die xMin] [$die yMin] [expr {[$die xMin] + 3 * [$die dx] / 2}] [$die yMax]]
set die [$block getDieArea]
puts "die after: [$die dx] x [$die dy], core [[$block getCoreArea] dx] x [[$block getCoreArea] dy]"
write_db $::env(FAULT_OUT)
EOF
openroad_edit $faults/utilization_outline/die.tcl FAULT_IN=$faults/inputs/mxu_tile_placed.odb \
  FAULT_OUT=$faults/utilization_outline/placed.odb
run_check utilization_outline '^outline mxu_tile: .*FAIL$' \
  env UTIL_STAGE=placed UTIL_ODB=$faults/utilization_outline/placed.odb openroad -no_init -exit scripts/utilization.tcl

# u_tile1 10 um east, widening the channel to u_tile0
fresh channel_width
cat > $faults/channel_width/move.tcl << 'EOF'
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set tile [$block findInst u_tile1]
set status [$tile getPlacementStatus]
$tile setPlacementStatus PLACED
lassign [$tile getLocation] x y
$tile setLocation [expr {$x + 10 * [$block getDbUnitsPerMicron]}] $y
$tile setPlacementStatus $status
puts "u_tile1 from $x $y to [$tile getLocation]"
write_db $::env(FAULT_OUT)
EOF
openroad_edit $faults/channel_width/move.tcl FAULT_IN=$faults/inputs/mxu_cluster_final.odb \
  FAULT_OUT=$faults/channel_width/final.odb
run_check channel_width '^channel u_tile0-u_tile1: .*FAIL$' \
  env CHANNEL_ODB=$faults/channel_width/final.odb openroad -no_init -exit scripts/channel_width.tcl

# two neighbouring tile pins swapped
fresh pin_check
cat > $faults/pin_check/swap.tcl << 'EOF'
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set file [open $::env(FAULT_ORDER)]
set names [lrange [split [string trim [read $file]] \n] 100 101]
close $file

set shapes {}
foreach name $names {
  set port [$block findBTerm $name]
  set pin [lindex [$port getBPins] 0]
  set boxes [lmap box [$pin getBoxes] {list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  lappend shapes [list $boxes [$pin getPlacementStatus]]
  odb::dbBPin_destroy $pin
}
foreach name [lreverse $names] shape $shapes {
  lassign $shape boxes status
  set pin [odb::dbBPin_create [$block findBTerm $name]]
  foreach box $boxes {
    odb::dbBox_create $pin {*}$box
  }
  $pin setPlacementStatus $status
}
puts "swapped [join $names { and }]"
write_db $::env(FAULT_OUT)
EOF
openroad_edit $faults/pin_check/swap.tcl FAULT_IN=$faults/inputs/mxu_tile_final.odb FAULT_ORDER=flow/pin_order.txt \
  FAULT_OUT=$faults/pin_check/final.odb
run_check pin_check '^pin order mxu_tile: .*FAIL$' \
  env PIN_ODB=$faults/pin_check/final.odb openroad -no_init -exit scripts/pin_check.tcl

# 100 mV of VDD drop at one tile cell
fresh ir_maps
for level in mxu_tile mxu_cluster; do
  mkdir -p $faults/ir_maps/signoff/$level/ir
  for file in VDD.voltage.csv VSS.voltage.csv VDD.tcl VSS.tcl; do
    [ -s build/signoff/$level/ir/$file ] || stop "missing build/signoff/$level/ir/$file"
    cp build/signoff/$level/ir/$file $faults/ir_maps/signoff/$level/ir/
  done
done
mkdir -p $faults/ir_maps/out
voltages=$faults/ir_maps/signoff/mxu_tile/ir/VDD.voltage.csv
supply=$(sed -n 's/^set ::so::volts "\([0-9.]*\)"$/\1/p' $faults/ir_maps/signoff/mxu_tile/ir/VDD.tcl | head -1)
awk -F, -v OFS=, -v volts=$supply '
  NR > 1 && !done && $1 !~ /^(FILLER|TAP|DECAP)/ { $6 = sprintf("%.6f", volts - 0.1); done = 1 }
  { print }' $voltages > $voltages.planted
planted $voltages $voltages.planted
mv $voltages.planted $voltages
share=$(awk -v volts=$supply 'BEGIN { printf "%.3f", 100 * 0.1 * 1.25 / volts }')
run_check ir_maps "^ir_VDD: .*\\(tile $share %.*FAIL" \
  env IR_SIGNOFF_DIR=$faults/ir_maps/signoff IR_OUT=$faults/ir_maps/out scripts/ir_maps.sh

# egress head flag left out of reset
fresh xcheck
cp -r rtl $faults/xcheck/
sed -i "/^      res_out_head <= 1'b0;$/d" $faults/xcheck/rtl/mxu_cluster_egress.v
planted rtl/mxu_cluster_egress.v $faults/xcheck/rtl/mxu_cluster_egress.v
set_aside xcheck
run_check xcheck '^XCHECK FAIL: unknown control output' scripts/xcheck.sh $faults/xcheck
put_back xcheck

# two more register stages on the tile's fill response
fresh fill_latency
cp -r rtl $faults/fill_latency/
perl -0pi -e '
  s{(    // port registers\n)}{    reg [1:0] late_valid;\n    reg [3:0] late_tag;\n    reg [255:0] late_data;\n\n    always \@(posedge clk) begin\n        late_valid <= {late_valid[0], fill_rsp_valid};\n        late_tag <= {late_tag[1:0], fill_rsp_tag};\n        late_data <= {late_data[127:0], fill_rsp_data};\n    end\n\n$1};
  s{(response_valid_q <= )fill_rsp_valid;}{${1}late_valid[1];};
  s{(response_tag_q <= )fill_rsp_tag;}{${1}late_tag[3:2];};
  s{(response_data_q <= )fill_rsp_data;}{${1}late_data[255:128];};
' $faults/fill_latency/rtl/mxu_tile_fill.v
[ "$(grep -c 'late_' $faults/fill_latency/rtl/mxu_tile_fill.v)" -eq 9 ] || stop "fill response stages not planted"
set_aside fill_latency
run_check fill_latency '^FILL_LATENCY FAIL: [0-9]+ cycles without contention' scripts/fill_latency.sh $faults/fill_latency
put_back fill_latency

# chip enable of one tile SRAM cut from its collar
fresh dft_report
perl -0pe 's/(\n fakeram_\S+ \S+ +\((?:[^;\n]*\n)*?) *\.ce_in\([^()]*\),\n/$1/' $tile_netlist > $faults/dft_report/mxu_tile.v
planted $tile_netlist $faults/dft_report/mxu_tile.v
run_check dft_report '^DFT FAIL: .*connected collars' \
  python3 scripts/dft_report.py $faults/dft_report/mxu_tile.v $cluster_netlist

# multicycle path through one accumulator bit
# The check also searches the SDC text for the word accumulator, so the pin is
# named through a wildcard, which leaves the catch to the timer's own exceptions.
fresh accumulate_loop
register=$(sed -n 's/^ SDF\S* \\\(g_lane\[0\]\.u_lane\.accumulator\[5\]\S*\) .*/\1/p' $tile_netlist | head -1)
[ -n "$register" ] || stop "no accumulator bit 5 of lane 0 in $tile_netlist"
cp constraints/mxu_tile_func.sdc $faults/accumulate_loop/mxu_tile_func.sdc
echo "set_multicycle_path 2 -setup -through [get_pins {${register/accumulator/acc*}/QN}]" \
  >> $faults/accumulate_loop/mxu_tile_func.sdc
run_check accumulate_loop '^accumulate loop: slack .*FAIL$' \
  env LOOP_SDC=$faults/accumulate_loop/mxu_tile_func.sdc LOOP_REPORTS=$PWD/$faults/accumulate_loop/reports \
  TILE_NETLIST=$tile_netlist TILE_SPEF=$tile_spef sta -no_init -no_splash -exit scripts/accumulate_loop.tcl

layout_faults

[ $missed -eq 0 ]
