#!/bin/bash
# optional arguments: the throughput_ cases to run, all of them by default
cd "$(dirname "$0")/.." || exit 2
work=build/throughput
mkdir -p "$work"

fail() {
  echo "THROUGHPUT FAIL: $*"
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
cases=${*:-$(ls tests/cases/throughput_*_noc.hex 2> /dev/null | sed 's|.*/\(.*\)_noc\.hex|\1|')}
[ -n "$cases" ] || fail "no throughput_ cases in tests/cases"

files=$(python3 -c "import json; print(' '.join(json.load(open('designs/mxu_cluster.json'))['files']))") || fail "cannot read designs/mxu_cluster.json"
for file in $files; do
  [ -f "$file" ] || fail "missing $file"
done

# clock gate model for the kit cell in mxu_clock_gate
cat > "$work/clock_gate.v" << 'EOF'
module ICGx1_ASAP7_75t_R (CLK, ENA, SE, GCLK);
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

# The bench keeps each figure's first and last record cycle, and this top counts port and ingress events
# between them. It samples on the falling edge, where the port holds what the next rising edge will take.
cat > "$work/throughput_top.sv" << 'EOF'
module throughput_top;
  localparam int CYCLES = 1 << 20;
  localparam int COUNTS = 4;

  mxu_cluster_tb tb ();

  int totals [COUNTS] = '{default: 0};
  int history [COUNTS][CYCLES];

  // flit taken, flit offered, weight flit waiting for a bank, command waiting for a dispatch queue
  always @(negedge tb.clk) begin
    if (tb.cycle < CYCLES) begin
      for (int k = 0; k < COUNTS; k++) begin
        history[k][tb.cycle] = totals[k];
      end
    end
    totals[0] += int'(tb.noc_in_valid & tb.noc_in_ready);
    totals[1] += int'(tb.noc_in_valid);
    totals[2] += int'(tb.dut.u_ingress.weight_write & !tb.dut.u_ingress.write_done);
    totals[3] += int'(tb.dut.u_ingress.head_command & !tb.dut.u_ingress.command_taken);
  end

  final begin
    longint first;
    longint last;
    first = -1;
    last = -1;
    for (int tile = 0; tile < 4; tile++) begin
      if (tb.figure_seen[1][tile] && tb.figure_groups[1][tile] > 0) begin
        $display("throughput: tile %0d %0d cycles %0d groups", tile,
          tb.figure_last[1][tile] - tb.figure_first[1][tile], tb.figure_groups[1][tile]);
        if (first < 0 || tb.figure_first[1][tile] < first) begin
          first = tb.figure_first[1][tile];
        end
        if (tb.figure_last[1][tile] > last) begin
          last = tb.figure_last[1][tile];
        end
      end
    end

    // edges after the first record up to the last one
    if (first >= 0 && last + 1 < CYCLES) begin
      $display("throughput: window %0d cycles %0d taken %0d offered %0d bank %0d queue", last - first,
        history[0][last + 1] - history[0][first + 1], history[1][last + 1] - history[1][first + 1],
        history[2][last + 1] - history[2][first + 1], history[3][last + 1] - history[3][first + 1]);
    end
  end
endmodule
EOF

# build once
start=$SECONDS
rm -rf "$work/obj"
verilator --binary --timing -j 2 --top-module throughput_top --Mdir "$work/obj" -o simulation \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-LATCH -Wno-COMBDLY \
  "$work/throughput_top.sv" tb/mxu_cluster_tb.sv tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v \
  "$work/clock_gate.v" $files > "$work/build.log" 2>&1 \
  || { grep -m 10 "%Error" "$work/build.log"; fail "verilator build failed (see $work/build.log)"; }
echo "built in $((SECONDS - start)) s"

percent() {
  awk -v count="$1" -v window="$2" 'BEGIN { printf "%.0f%%", 100 * count / window }'
}

# one line a case
failures=0
for name in $cases; do
  log="$work/$name.log"
  start=$SECONDS
  timeout 600 "$work/obj/simulation" +test="$name" > "$log" 2>&1
  status=$?
  seconds=$((SECONDS - start))

  figure=$(sed -n 's/^FIGURE group_cycles \([0-9.]*\)$/\1/p' "$log")
  tiles=$(sed -n 's/^throughput: tile [0-9] \([0-9]*\) cycles \([0-9]*\) groups$/\1 \2/p' "$log" \
    | awk '{ printf "%s%.2f", (NR > 1 ? " " : ""), $1 / $2 }')
  worst=$(echo "$tiles" | tr ' ' '\n' | sort -g | tail -1)
  read -r window taken offered bank queue < <(sed -n \
    's/^throughput: window \([0-9]*\) cycles \([0-9]*\) taken \([0-9]*\) offered \([0-9]*\) bank \([0-9]*\) queue$/\1 \2 \3 \4 \5/p' "$log")

  problem=""
  if [ $status -eq 124 ]; then
    problem="time-out"
  elif grep -q "BENCH FAIL" "$log"; then
    problem=$(grep -m 1 "BENCH FAIL" "$log")
  elif [ $status -ne 0 ]; then
    problem="exit $status"
  elif ! grep -q "^BENCH PASS" "$log"; then
    problem="no BENCH PASS"
  elif [ -z "$figure" ] || [ -z "$tiles" ] || [ -z "$window" ]; then
    problem="no group_cycles figure"
  fi
  if [ -n "$problem" ]; then
    echo "$name: $problem (see $log) FAIL"
    failures=$((failures + 1))
    continue
  fi

  echo "$name: group_cycles $worst (FIGURE $figure, tiles $tiles), in $window cycles a flit taken in" \
    "$(percent $taken $window) and offered in $(percent $offered $window), the ingress waiting for a bank in" \
    "$(percent $bank $window) and for a dispatch queue in $(percent $queue $window), $seconds s"
done

[ $failures -eq 0 ] || fail "$failures of $(echo $cases | wc -w) cases"
echo "THROUGHPUT PASS"
