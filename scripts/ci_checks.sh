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

# Start the flow through global placement beside the source checks
echo "=== gplace: make gplace (background)"
place_start=$SECONDS
make gplace > build/ci/gplace.log 2>&1 &
place_pid=$!

# Sign-off of the sources
step function signoff run signoff/zce.toml -j 6 --only lock,design,bench,mutants,coverage --out build/signoff/ci-function

# Flow through global placement and scan stitching
wait $place_pid
record gplace $? $place_start
placed=build/zce/5_1_gplace.odb

# Floorplan and scan targets on the placed design
step floorplan openroad -python -no_splash -exit scripts/check_floorplan.py --placed $placed --global-placement
step_fails floorplan-bad "FAIL  routing layers" openroad -python -no_splash -exit scripts/check_floorplan.py \
    --placed build/zce/2_floorplan.odb --settings tests/cases/floorplan_bad_settings.tcl

# Run the simulations and the early sign-off side by side
# Each writes its own folder, and their verdicts are counted in order below.
echo "=== scan, scan-bad, xcheck, xcheck-bad and early side by side"
parallel_start=$SECONDS
background() {
    local name=$1
    shift
    ( "$@" > "build/ci/$name.log" 2>&1; echo $? > "build/ci/$name.status" ) &
}
background scan bash scripts/scan_shift_sim.sh $placed
background scan-bad bash scripts/scan_shift_sim.sh --self-test $placed
background xcheck bash scripts/reset_xcheck.sh build/zce/synth.v
background xcheck-bad bash scripts/reset_xcheck.sh --self-test build/zce/synth.v
background early signoff run signoff/zce.toml -j 6 --early $placed
wait

# Count a side-by-side step, or one that must fail with the given text
collect() {
    local name=$1 expect=${2:-}
    local status
    status=$(cat "build/ci/$name.status" 2> /dev/null || echo 127)
    if [ -n "$expect" ]; then
        if [ "$status" -ne 0 ] && grep -q -- "$expect" "build/ci/$name.log"; then
            status=0
        else
            echo "the check passed a bad input, or failed without '$expect'" >> "build/ci/$name.log"
            status=1
        fi
    fi
    record "$name" "$status" $parallel_start
}

# Scan shift through every chain of the placed design
collect scan
collect scan-bad FAIL

# Four-state reset of the synthesized netlist
collect xcheck
collect xcheck-bad FAIL

# Early sign-off of the placed constraints and taps
collect early

# Not yet in CI
echo "not run in CI: timing repair and legalization, clock trees, routing and the whole sign-off, which make signoff runs"

echo
if [ ${#failures[@]} -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
