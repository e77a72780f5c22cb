#!/usr/bin/env bash
# Reset X-check

set -u
cd "$(dirname "$0")/.."
netlist=build/zce/synth.v
out=build/xcheck
self_test=0
defines=()
started=$SECONDS

for argument in "$@"; do
    case $argument in
        --self-test) self_test=1 ;;
        -*) echo "usage: $0 [--self-test] [netlist.v]"; exit 2 ;;
        *) netlist=$argument ;;
    esac
done
if [ $self_test -eq 1 ]; then
    out=build/xcheck/self_test
    defines=(-DXCHECK_FLOAT_LITE_RESET)
fi

# Report one verdict
fail() {
    echo "FAIL reset_xcheck $* ($netlist, $((SECONDS - started)) s)"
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

# Check the tools and the netlist
for tool in iverilog vvp python3 timeout; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$netlist" ] || fail "no netlist $netlist"
: "${FLOW_HOME:=/opt/orfs/flow}"
export FLOW_HOME
mkdir -p "$out"
find "$out" -mindepth 1 -maxdepth 1 ! -name self_test -exec rm -rf {} +
echo "Reset X-check on $netlist into $out"
if [ $self_test -eq 1 ]; then
    echo "Self-test: lite_rst_n left floating"
fi

# Write the cell models and the testbench
# The kit's models carry only RVT names, so the models come from the
# Liberty functions. Flops start unknown and memories read unknown.
step models 5m python3 scripts/cell_models.py --netlist "$netlist" --output "$out/cells.v"
step testbench 5m python3 scripts/reset_xcheck_tb.py generate --dir "$out" --netlist "$netlist"

# Compile and simulate with Icarus
step compile 10m iverilog -g2012 "${defines[@]}" -s reset_xcheck_tb -o "$out/reset_xcheck.vvp" \
    "$out/reset_xcheck_tb.sv" "$out/cells.v" "$netlist"
step simulate 10m vvp -n "$out/reset_xcheck.vvp"
grep -E "^(released|checked)" "$out/simulate.log"

# Judge the control outputs
echo "--- outputs"
python3 scripts/reset_xcheck_tb.py check --netlist "$netlist" --log "$out/simulate.log" | tee "$out/outputs.log"
status=${PIPESTATUS[0]}
summary=$(tail -n 1 "$out/outputs.log")
if [ "$status" -ne 0 ]; then
    fail "$summary"
fi
echo "PASS reset_xcheck $summary ($netlist, $((SECONDS - started)) s)"
