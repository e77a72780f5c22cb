#!/usr/bin/env bash
# CI checks

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one named step and count its verdict
step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED in $((SECONDS - start)) s; last lines:"
        tail -n 30 "build/ci/$name.log"
    fi
}

# Reference model
step model make model-test

# Sign-off of the sources: lock, design, bench, mutants, coverage
step function signoff run signoff/zce.toml -j 8 --only lock,design,bench,mutants --out build/signoff/ci-function

# Flow through placement
step place make place

# Constraints and taps on the placed database
step early signoff run signoff/zce.toml -j 8 --early build/zce/3_place.odb --out build/signoff/ci-early

# Floorplan and scan targets
step floorplan python3 scripts/check_floorplan.py build/zce/3_place.odb

echo
if [ ${#failures[@]} -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
