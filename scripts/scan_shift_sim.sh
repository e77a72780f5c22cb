#!/usr/bin/env bash
# Scan shift simulation

set -u
cd "$(dirname "$0")/.."
database=build/zce/final.odb
out=build/scan
self_test=0
threads=4
started=$SECONDS

for argument in "$@"; do
    case $argument in
        --self-test) self_test=1 ;;
        -*) echo "usage: $0 [--self-test] [database.odb]"; exit 2 ;;
        *) database=$argument ;;
    esac
done
if [ $self_test -eq 1 ]; then
    out=build/scan/self_test
fi

# Report one verdict
fail() {
    echo "FAIL scan_shift_sim $* ($database, $((SECONDS - started)) s)"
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
        fail "$name stopped with status $status"
    fi
    echo "    done in $((SECONDS - start)) s, log $out/$name.log"
}

# Check the tools and the database
for tool in openroad verilator python3 timeout; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$database" ] || fail "no database $database"
: "${FLOW_HOME:=/opt/orfs/flow}"
export FLOW_HOME
mkdir -p "$out"
find "$out" -mindepth 1 -maxdepth 1 ! -name self_test -exec rm -rf {} +
echo "Scan shift on $database into $out"

# Trace the chains and write the netlist
SCAN_DB=$database SCAN_DIR=$out step netlist 10m \
    openroad -no_init -no_splash -exit -threads $threads scripts/scan_netlist.tcl
grep "^chain" "$out/netlist.log"
netlist=$out/zce_top.v

# Break two chains for the self-test
if [ $self_test -eq 1 ]; then
    step break 5m python3 scripts/scan_shift_tb.py break \
        --netlist "$netlist" --order "$out/chain_order.txt" --output "$out/zce_top_broken.v"
    cat "$out/break.log"
    netlist=$out/zce_top_broken.v
fi

# Write the cell models and the testbench
step models 5m python3 scripts/cell_models.py --netlist "$netlist" --output "$out/cells.v"
step testbench 5m python3 scripts/scan_shift_tb.py generate --dir "$out" --netlist "$netlist"

# Build the simulator
# Verilator cannot read the kit's UDP-based cell models, so the models come
# from the Liberty functions.
step verilate 30m verilator --binary --timing -j $threads --top-module scan_shift_tb \
    -Wno-fatal -Wno-lint -Wno-style --Mdir "$out/obj" -o scan_shift_sim \
    "$out/scan_shift_tb.sv" "$out/cells.v" "$netlist"

# Shift and compare
step shift 10m "$out/obj/scan_shift_sim"
echo "--- compare"
python3 scripts/scan_shift_tb.py check --dir "$out" | tee "$out/compare.log"
status=${PIPESTATUS[0]}
summary=$(tail -n 1 "$out/compare.log")
lengths=$(sort -n -k2 "$out/chains.txt" | awk 'NR == 1 {low = $2} {high = $2} END {print low "-" high}')
if [ "$status" -ne 0 ]; then
    fail "$summary"
fi
echo "PASS scan_shift_sim $summary, $lengths flops per chain ($database, $((SECONDS - started)) s)"
