#!/usr/bin/env bash
# CI checks

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Count one verdict
record() {
    local name=$1 status=$2 start=$3
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED in $((SECONDS - start)) s; last lines:"
        tail -n 30 "build/ci/$name.log"
    fi
}

# Run one named step
step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    "$@" > "build/ci/$name.log" 2>&1
    record "$name" $? $start
}

# Run a step that must fail on its bad input
step_fails() {
    local name=$1 expect=$2
    shift 2
    echo "=== $name (must fail): $*"
    local start=$SECONDS
    "$@" > "build/ci/$name.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q -- "$expect" "build/ci/$name.log"; then
        record "$name" 0 $start
    else
        echo "the check passed a bad input, or failed without '$expect'" >> "build/ci/$name.log"
        record "$name" 1 $start
    fi
}

# Reference model
step model make model-test

# Start the flow through placement beside the source checks
# Placement of the full design takes most of an hour, so it runs in the
# background while sign-off judges the sources.
echo "=== place: make place (background)"
place_start=$SECONDS
make place > build/ci/place.log 2>&1 &
place_pid=$!

# Sign-off of the sources
step function signoff run signoff/zce.toml -j 6 --only lock,design,bench,mutants,coverage --out build/signoff/ci-function

# Flow through placement and global route
wait $place_pid
record place $? $place_start

# Floorplan and scan targets on the placed design
step floorplan openroad -python -no_splash -exit scripts/check_floorplan.py
step_fails floorplan-bad "FAIL  routing layers" openroad -python -no_splash -exit scripts/check_floorplan.py \
    --placed build/zce/2_floorplan.odb --settings tests/cases/floorplan_bad_settings.tcl

# Scan shift through every chain of the placed design
step scan bash scripts/scan_shift_sim.sh build/zce/5_place.odb
step_fails scan-bad "FAIL" bash scripts/scan_shift_sim.sh --self-test build/zce/5_place.odb

# Four-state reset of the synthesized netlist
step xcheck bash scripts/reset_xcheck.sh build/zce/synth.v
step_fails xcheck-bad "FAIL" bash scripts/reset_xcheck.sh --self-test build/zce/synth.v

# Early sign-off of the placed constraints and taps
step early signoff run signoff/zce.toml -j 8 --early build/zce/5_place.odb

# Not yet in CI
echo "not run in CI: clock trees, routing and the whole sign-off, which make signoff runs"

echo
if [ ${#failures[@]} -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
