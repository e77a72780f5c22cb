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

# Sign-off of the sources: lock, design, bench
step function signoff run signoff/zce.toml -j 8 --only lock,design,bench --out build/signoff/ci-function

# Not yet in CI, listed so the gap is plain
echo "not run: mutants and coverage (the bench has only its smoke run so far)"
echo "not run: flow through placement, signoff --early and the floorplan check (the flow has not yet run on the design)"

echo
if [ ${#failures[@]} -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
