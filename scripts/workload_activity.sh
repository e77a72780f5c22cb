#!/usr/bin/env bash
# Workload activity of the hand-off netlist

set -u
cd "$(dirname "$0")/.."
netlist=build/zce/handoff/zce_top.v
out=build/zce/activity

if [ $# -gt 2 ] || [[ ${1:-} == -* ]]; then
    echo "usage: $0 [netlist.v [output folder]]"
    exit 2
fi
netlist=${1:-$netlist}
out=${2:-$out}

test_name=workload
period_ns=0.9416
scope=activity_bench/bench/dut
threads=${ACTIVITY_THREADS:-2}
vcd=$out/$test_name.vcd
summary=$out/$test_name.txt
started=$SECONDS

# Report one verdict
fail() {
    echo "FAIL workload_activity $* ($((SECONDS - started)) s)"
    exit 1
}

# Run one step with its log
step() {
    local name=$1 limit=$2
    shift 2
    echo "--- $name"
    local start=$SECONDS
    timeout "$limit" "$@" > "$out/$name.log" 2>&1
    local status=$?
    if [ $status -ne 0 ]; then
        tail -n 20 "$out/$name.log"
        [ $status -eq 124 ] && fail "$name timed out after $limit"
        fail "$name stopped with status $status, see $out/$name.log"
    fi
    echo "    done in $((SECONDS - start)) s, log $out/$name.log"
}

# Check the tools, the netlist and the kit models
for tool in verilator python3 timeout sed awk; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -s "$netlist" ] || fail "no netlist $netlist"
: "${FLOW_HOME:=/opt/orfs/flow}"
export FLOW_HOME
kit=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$out/models"
rm -rf "$out/obj" "$vcd" "$vcd.partial" "$summary"
echo "Workload activity of $netlist into $out"

# Copy the kit RAM models with the ORed write made a plain write, as run_bench.sh does
for ram in fakeram_256x128 fakeram_256x64; do
    [ -f "$kit/$ram.v" ] || fail "no kit model $kit/$ram.v"
    sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit/$ram.v" > "$out/models/$ram.v"
    grep -q 'mem\[addr_in\] <= wd_in;' "$out/models/$ram.v" || fail "the write in $ram.v was not found"
done

# Model the cells from their Liberty functions
# The RAM stubs that cell_models.py adds are dropped for the models above.
step models 5m python3 scripts/cell_models.py --netlist "$netlist" --output "$out/cells_liberty.v"
awk '/^module fakeram/ {skip = 1} !skip {print} /^endmodule/ {skip = 0}' "$out/cells_liberty.v" > "$out/cells.v"
scan_flops=$(grep -c '^ *SDF[HL]x[0-9]*_ASAP7' "$netlist")
echo "    $scan_flops scan flops in the netlist"
[ "$scan_flops" -gt 0 ] || fail "$netlist holds no scan flops, so it is not the scan-inserted netlist"

# Build the bench around the netlist
# Verilator leaves names that begin with an underscore out of the trace, and
# most of the netlist's cells and nets are named so, hence
# --trace-underscore. The build runs at -O0, as for the drain latency.
step verilate 60m verilator --binary --timing --trace --trace-underscore -j "$threads" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --top-module activity_bench -Mdir "$out/obj" -o activity_bench \
    tb/zce_tb_pkg.sv "$netlist" tb/models/fakeram7_128x64.sv "$out/models/fakeram_256x128.v" \
    "$out/models/fakeram_256x64.v" "$out/cells.v" tb/zce_tb.sv tb/activity_bench.sv

# Run the workload with the VCD of the design under test
echo "--- run (test $test_name)"
run_start=$SECONDS
timeout 60m "$out/obj/activity_bench" "+test=$test_name" "+period_ns=$period_ns" "+vcd=$vcd.partial" > "$out/run.log" 2>&1
status=$?
run_seconds=$((SECONDS - run_start))
echo "    done in $run_seconds s with status $status, log $out/run.log"
grep '^FIGURE\|^activity_monitor\|^BENCH' "$out/run.log" | sed 's/^/    /'

# Judge the run
last=$(grep -v '^- ' "$out/run.log" | grep -v '^activity_monitor' | tail -n 1)
[ $status -eq 0 ] || fail "the simulation stopped with status $status, see $out/run.log"
[ "$last" = "BENCH PASS" ] || fail "the $test_name test did not pass on the netlist, see $out/run.log"
! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$out/run.log" || fail "the run reported errors, see $out/run.log"
read -r cycles test_cycles length_ns < <(sed -n 's/^activity_monitor cycles \([0-9]*\) test_cycles \([0-9]*\) end_ns \([0-9.]*\)$/\1 \2 \3/p' "$out/run.log")
[ -n "${length_ns:-}" ] || fail "the run printed no activity_monitor line"
[ "$test_cycles" -eq 0 ] || fail "test_mode or scan_en was raised in $test_cycles of $cycles cycles"
[ -s "$vcd.partial" ] || fail "the run wrote no VCD"

# Write the summary, then the VCD under its own name
cat > "$summary" <<EOF
# Workload activity, written by scripts/workload_activity.sh
test       $test_name
netlist    $netlist
scope      $scope
period_ns  $period_ns
cycles     $cycles
length_ns  $length_ns
result     BENCH PASS, test_mode and scan_en at 0 in every cycle
EOF
mv "$vcd.partial" "$vcd"
echo "PASS workload_activity: test $test_name, $cycles cycles, $length_ns ns, $(du -h "$vcd" | cut -f1) of VCD in $vcd (run $run_seconds s, all $((SECONDS - started)) s)"
