#!/usr/bin/env bash
# Whole sign-off from a clean checkout

set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff-all
verdicts=()

# Run one check and keep its verdict
check() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@" > "build/signoff-all/$name.log" 2>&1; then
        verdicts+=("PASS  $name")
    else
        verdicts+=("FAIL  $name (build/signoff-all/$name.log)")
        tail -n 20 "build/signoff-all/$name.log"
    fi
}

# Build every stage to GDS
check flow make final

# Run the sign-off command on the whole design
check signoff signoff run signoff/zce.toml -j 8

# Hold the placed design to the floorplan and scan targets
check floorplan openroad -python -no_splash -exit scripts/check_floorplan.py

# Print one summary
echo
echo "Summary"
for verdict in "${verdicts[@]}"; do
    echo "$verdict"
done
echo "not written yet: scan shift simulation, four-state reset simulation, SLVT share, port register skew, per-bank flat slack"
! printf '%s\n' "${verdicts[@]}" | grep -q '^FAIL'
