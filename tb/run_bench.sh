#!/usr/bin/env bash
# Zapateado-ZCE testbench runs

set -u
cd "$(dirname "$0")/.."

OUT=build/bench
PERIOD_NS=0.9416
RUNS=(smoke workload latency same_zone core_reset lite_reset errors backpressure two_links slow_zone registers)
if [ $# -gt 0 ]; then
  RUNS=("$@")
fi
KIT_VERILOG=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog

mkdir -p "$OUT/models" "$OUT/logs"

# Copy the kit RAM models with the ORed write made a plain write
for ram in fakeram_256x128 fakeram_256x64; do
  if [ ! -f "$KIT_VERILOG/$ram.v" ]; then
    echo "run_bench: missing $KIT_VERILOG/$ram.v"
    exit 1
  fi
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$KIT_VERILOG/$ram.v" > "$OUT/models/$ram.v"
  if ! grep -q 'mem\[addr_in\] <= wd_in;' "$OUT/models/$ram.v"; then
    echo "run_bench: the write in $ram.v was not found, so it could not be corrected"
    exit 1
  fi
done

# Model the kit cells that the RTL instantiates, from their Liberty functions
cat > "$OUT/models/asap7_cells.v" <<'EOF'
module DFFASRHQNx1_ASAP7_75t_L (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= !D;
endmodule

module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module INVx1_ASAP7_75t_L (output Y, input A);
  assign Y = !A;
endmodule

module AO22x1_ASAP7_75t_L (output Y, input A1, input A2, input B1, input B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
EOF
cells=$(grep -ho '[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' rtl/*.sv | sort -u)
for cell in $cells; do
  if ! grep -q "^module $cell " "$OUT/models/asap7_cells.v"; then
    echo "run_bench: the RTL uses $cell, which has no simulation model here"
    exit 1
  fi
done

# Build
echo "run_bench: building with Verilator"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --top-module zce_tb -Mdir "$OUT/obj" -o zce_tb \
    tb/zce_tb_pkg.sv rtl/*.sv tb/models/fakeram7_128x64.sv \
    "$OUT/models/fakeram_256x128.v" "$OUT/models/fakeram_256x64.v" "$OUT/models/asap7_cells.v" tb/zce_tb.sv \
    > "$OUT/logs/build.log" 2>&1; then
  tail -30 "$OUT/logs/build.log"
  echo "run_bench: build failed, see $OUT/logs/build.log"
  exit 1
fi

# Run every test, judging its last line before Verilator's closing report, whose lines start with "- "
failed=0
total_start=$(date +%s.%N)
for run in "${RUNS[@]}"; do
  log="$OUT/logs/$run.log"
  start=$(date +%s.%N)
  timeout 120 "$OUT/obj/zce_tb" "+test=$run" "+period_ns=$PERIOD_NS" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  grep '^FIGURE\|^bank ' "$log" | sed 's/^/    /'
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    printf 'run_bench: %-13s PASS  %6.2f s\n' "$run" "$seconds"
  else
    printf 'run_bench: %-13s FAIL  %6.2f s  (exit %d, see %s)\n' "$run" "$seconds" "$status" "$log"
    grep 'BENCH FAIL\|%Error' "$log" | head -5 | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'run_bench: %d runs, %d failed, %.2f s of run time\n' "${#RUNS[@]}" "$failed" "$total"
[ $failed -eq 0 ]
