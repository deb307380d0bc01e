#!/bin/bash
# optional arguments: the tile and the cluster netlist
cd "$(dirname "$0")/.." || exit 2
tile=${1:-build/mxu_tile/final.v}
cluster=${2:-build/mxu_cluster/final.v}
levels=${SCAN_SHIFT_LEVELS:-mxu_tile mxu_cluster}
work=${SCAN_SHIFT_WORK:-build/checks/scan_shift}
pattern=${SCAN_SHIFT_PATTERN:-256}
mkdir -p "$work"

fail() {
  echo "SCAN_SHIFT FAIL: $*"
  exit 1
}

for tool in python3 yosys verilator; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$tile" tests/scan_shift_tb.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v; do
  [ -f "$file" ] || fail "missing $file"
done
for level in $levels; do
  [ $level = mxu_tile ] || [ $level = mxu_cluster ] || fail "unknown level $level"
  [ -f constraints/${level}_shift.sdc ] || fail "missing constraints/${level}_shift.sdc"
done
[[ " $levels " != *" mxu_cluster "* ]] || [ -f "$cluster" ] || fail "missing $cluster"

# cell models from the typical Liberty of every threshold voltage
libs=""
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    lib=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* 2> /dev/null | head -1)
    [ -n "$lib" ] || fail "no $group $vt Liberty under $FLOW_HOME/platforms/asap7/lib/NLDM"
    libs="$libs $lib"
  done
done
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $libs; write_verilog -noattr $work/cells.v" \
  > /dev/null 2>&1 || fail "yosys could not read the Liberty (see $work/cells.log)"

# yosys leaves out the clock gates, whose Liberty is a state table
for cell in $(grep -ho 'cell (ICG[^)]*)' $(echo $libs | tr ' ' '\n' | grep SEQ) | sed 's/cell (\(.*\))/\1/'); do
  cat >> "$work/cells.v" << EOF
module $cell (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enabled;
  always @*
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
EOF
done
grep -q "^module ICGx1_ASAP7_75t_R " "$work/cells.v" || fail "no clock gate model written"

failures=0
for level in $levels; do
  netlists=$tile
  [ $level = mxu_cluster ] && netlists="$tile $cluster"
  mkdir -p "$work/$level"
  rm -f "$work/$level"/{chains,outside,parameters}.txt "$work/$level/run.log" "$work/$level/obj/simulation"

  # chains from the netlist
  python3 scripts/scan_chains.py $level constraints/${level}_shift.sdc "$work/$level" $netlists \
    || fail "$level: chains could not be traced"
  . "$work/$level/parameters.txt"

  # The scoped DFG pass took 220 of 400 s on the cluster, and C++ optimization most of the rest, while
  # the shift itself runs in a second, so both are turned off.
  start=$SECONDS
  verilator --binary --timing -j 4 -fno-dfg-scoped -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module scan_shift_tb --Mdir "$work/$level/obj" -o simulation \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-LATCH -Wno-COMBDLY \
    -GCHAINS=$CHAINS -GLENGTHS=$LENGTHS -GINVERTS=$INVERTS -GLONGEST=$LONGEST -GPATTERN=$pattern \
    tests/scan_shift_tb.v "$work/$level/dut.v" "$work/cells.v" tb/models/fakeram_256x128.v \
    tb/models/fakeram_256x64.v $netlists > "$work/$level/build.log" 2>&1 \
    || { grep -m 10 "%Error" "$work/$level/build.log"; fail "$level: verilator build failed (see $work/$level/build.log)"; }
  built=$((SECONDS - start))

  # shift
  timeout 600 "$work/$level/obj/simulation" > "$work/$level/run.log" 2>&1
  status=$?
  [ $status -eq 124 ] && fail "$level: simulation time-out"
  echo "$level: built in $built s, shifted in $((SECONDS - start - built)) s"

  # one line a chain
  while read -r index length inverted problem; do
    wrong=$(sed -n "s/^chain $index: [0-9]* shifts, \([0-9]*\) of [0-9]* bits wrong.*/\1/p" "$work/$level/run.log")
    if [ "$problem" != ok ]; then
      echo "$level scan chain $index: $problem (limit 0 faults) FAIL"
      failures=$((failures + 1))
    elif [ -z "$wrong" ]; then
      echo "$level scan chain $index: no result from the simulation (exit $status) FAIL"
      failures=$((failures + 1))
    elif [ "$wrong" -ne 0 ]; then
      echo "$level scan chain $index: $wrong of $pattern bits wrong after $length shifts (limit 0) FAIL"
      failures=$((failures + 1))
    else
      echo "$level scan chain $index: $wrong of $pattern bits wrong after $length shifts (limit 0) PASS"
    fi
  done < "$work/$level/chains.txt"

  read -r outside total examples < "$work/$level/outside.txt"
  if [ "$outside" -eq 0 ]; then
    echo "$level scan flops outside a chain: 0 of $total (limit 0) PASS"
  else
    echo "$level scan flops outside a chain: $outside of $total, such as $examples (limit 0) FAIL"
    failures=$((failures + 1))
  fi
done

[ $failures -eq 0 ] || fail "$failures failed figures"
echo "SCAN_SHIFT PASS"
