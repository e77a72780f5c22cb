#!/usr/bin/env bash
# Drain read latency on the RTL and a netlist

set -u
cd "$(dirname "$0")/.."
database=build/zce/final.odb
self_test=0

for argument in "$@"; do
    case $argument in
        --self-test) self_test=1 ;;
        -*) echo "usage: $0 [--self-test] [database.odb]"; exit 2 ;;
        *) database=$argument ;;
    esac
done

out=build/latency
threads=2
period_ns=0.9416
started=$SECONDS

# Report one verdict
fail() {
    echo "FAIL drain_latency $* ($((SECONDS - started)) s)"
    exit 1
}

# Run one step with its log
step() {
    local dir=$1 name=$2 limit=$3
    shift 3
    echo "--- $name"
    local start=$SECONDS
    timeout "$limit" "$@" > "$dir/$name.log" 2>&1
    local status=$?
    if [ $status -ne 0 ]; then
        tail -n 20 "$dir/$name.log"
        [ $status -eq 124 ] && fail "$name timed out after $limit"
        fail "$name stopped with status $status, see $dir/$name.log"
    fi
    echo "    done in $((SECONDS - start)) s, log $dir/$name.log"
}

# Check the tools and the kit models
tools="verilator python3 timeout sed cmp"
[ $self_test -eq 0 ] && tools="$tools openroad"
for tool in $tools; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ $self_test -eq 1 ] || [ -f "$database" ] || fail "no database $database"
: "${FLOW_HOME:=/opt/orfs/flow}"
export FLOW_HOME
kit=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$out/models"

# Copy the kit RAM models with the ORed write made a plain write, as run_bench.sh does
for ram in fakeram_256x128 fakeram_256x64; do
    [ -f "$kit/$ram.v" ] || fail "no kit model $kit/$ram.v"
    sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit/$ram.v" > "$out/models/$ram.v"
    grep -q 'mem\[addr_in\] <= wd_in;' "$out/models/$ram.v" || fail "the write in $ram.v was not found"
done
rams="tb/models/fakeram7_128x64.sv $out/models/fakeram_256x128.v $out/models/fakeram_256x64.v"

# Build the latency bench around a design
# The cell models come from the Liberty functions, and the RAM stubs that
# cell_models.py adds are dropped for the bench's RAM models. Verilator
# compiles at -O0, which builds the netlist bench in about 3 minutes
# instead of 10 on two threads, and the run still takes seconds.
build() {
    local dir=$1 cells=$2 probes=$3
    shift 3
    rm -rf "$dir/obj"
    step "$dir" models 5m python3 scripts/cell_models.py --netlist "$cells" --output "$dir/cells_liberty.v"
    awk '/^module fakeram/ {skip = 1} !skip {print} /^endmodule/ {skip = 0}' "$dir/cells_liberty.v" > "$dir/cells.v"
    step "$dir" probes 5m python3 tb/latency_check.py probes $probes --output "$dir/latency_probes.sv"
    step "$dir" verilate 40m verilator --binary --timing -j $threads \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --top-module latency_bench -Mdir "$dir/obj" -o latency_bench \
        tb/zce_tb_pkg.sv "$@" $rams "$dir/cells.v" tb/zce_tb.sv tb/latency_bench.sv "$dir/latency_probes.sv"
}

# Run the latency test and judge it
run() {
    local dir=$1 label=$2
    echo "--- run ($label)"
    local start=$SECONDS
    timeout 20m "$dir/obj/latency_bench" +test=latency +period_ns=$period_ns > "$dir/latency.log" 2>&1
    local status=$?
    echo "    done in $((SECONDS - start)) s with status $status, log $dir/latency.log"
    grep '^latency_monitor drain' "$dir/latency.log" | head -n 6 | sed 's/^/    /'
    python3 tb/latency_check.py judge --log "$dir/latency.log" --label "$label" | tee "$dir/verdict.txt"
    local verdict=${PIPESTATUS[0]}
    if [ $status -ne 0 ]; then
        echo "FAIL the simulation stopped with status $status ($label)" | tee -a "$dir/verdict.txt"
    fi
    [ $verdict -eq 0 ] && [ $status -eq 0 ]
}

# Self-test
if [ $self_test -eq 1 ]; then
    dir=$out/self_test
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    echo "Drain latency self-test in $dir"

    # Judge figures with one bank late beyond the limit
    echo "--- judge tests/cases/drain_latency_uneven.log"
    python3 tb/latency_check.py judge --log tests/cases/drain_latency_uneven.log --label case > "$dir/uneven.txt"
    status=$?
    grep '^FAIL' "$dir/uneven.txt" | sed 's/^/    /'
    [ $status -ne 0 ] || fail "self-test: the judge passed tests/cases/drain_latency_uneven.log"
    grep -q '^FAIL bank 9 latency 9 is over 8 cycles' "$dir/uneven.txt" || fail "self-test: bank 9 over 8 cycles was not reported"
    grep -q '^FAIL the banks differ.* 9 in bank 9 ' "$dir/uneven.txt" || fail "self-test: the differing bank 9 was not reported"

    # Delay bank 5's read data by one cycle in a copy of the RTL
    cp rtl/*.sv "$dir/rtl/"
    sed -f tests/cases/drain_latency_late_bank.sed rtl/zce_egress_xbar.sv > "$dir/rtl/zce_egress_xbar.sv"
    if cmp -s rtl/zce_egress_xbar.sv "$dir/rtl/zce_egress_xbar.sv" || [ "$(grep -c late_bank_data "$dir/rtl/zce_egress_xbar.sv")" -lt 4 ]; then
        fail "self-test: tests/cases/drain_latency_late_bank.sed no longer applies to rtl/zce_egress_xbar.sv"
    fi
    echo "Bank 5 read data delayed by one cycle in $dir/rtl/zce_egress_xbar.sv"
    grep -h '_ASAP7_75t_' "$dir"/rtl/*.sv > "$dir/rtl_cells.txt"
    build "$dir" "$dir/rtl_cells.txt" "" "$dir"/rtl/*.sv
    run "$dir" "rtl, bank 5 late"
    grep -q '^FAIL bank 5 ' "$dir/verdict.txt" || fail "self-test: bank 5 was not reported"
    others=$(grep '^FAIL bank [0-9]' "$dir/verdict.txt" | grep -v '^FAIL bank 5 ')
    [ -z "$others" ] || fail "self-test: banks other than 5 were reported: $others"
    echo "PASS drain_latency self-test: bank 9 over the limit and bank 5 one cycle late are both reported ($((SECONDS - started)) s)"
    exit 0
fi

# RTL
failed=""
dir=$out/rtl
mkdir -p "$dir"
echo "Drain latency on the RTL in $dir"
rtl_start=$SECONDS
grep -h '_ASAP7_75t_' rtl/*.sv > "$dir/rtl_cells.txt"
build "$dir" "$dir/rtl_cells.txt" "" rtl/*.sv
run "$dir" rtl || failed="$failed RTL"
rtl_seconds=$((SECONDS - rtl_start))
echo "RTL part took $rtl_seconds s"

# Netlist of the database
dir=$out/netlist
mkdir -p "$dir"
echo "Drain latency on the netlist of $database in $dir"
netlist_start=$SECONDS
netlist=$dir/zce_top.v
LATENCY_DB=$database LATENCY_NETLIST=$netlist step "$dir" netlist 10m \
    openroad -no_init -no_splash -exit -threads $threads tb/latency_netlist.tcl
scan_flops=$(grep -c '^ *SDF[HL]x[0-9]*_ASAP7' "$netlist")
echo "    $scan_flops scan flops"
[ "$scan_flops" -gt 0 ] || fail "the netlist of $database holds no scan flops"
build "$dir" "$netlist" "--netlist $netlist" "$netlist"
run "$dir" netlist || failed="$failed netlist"
netlist_seconds=$((SECONDS - netlist_start))
echo "Netlist part took $netlist_seconds s"

# Verdict
if [ -n "$failed" ]; then
    fail "on the $(echo $failed | sed 's/ / and the /') (RTL $rtl_seconds s, netlist $netlist_seconds s)"
fi
figures=$(grep -h '^latency .* cycles in all' "$out/rtl/verdict.txt" "$out/netlist/verdict.txt" | cut -d' ' -f2 | sort -u)
if [ "$(echo "$figures" | wc -l)" -ne 1 ]; then
    fail "the RTL and the netlist differ, latency $(echo $figures | sed 's/ / and /') (RTL $rtl_seconds s, netlist $netlist_seconds s)"
fi
echo "PASS drain_latency: latency $figures cycles from every bank on the RTL and the netlist of $database (RTL $rtl_seconds s, netlist $netlist_seconds s)"
