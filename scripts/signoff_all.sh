#!/usr/bin/env bash
# Whole sign-off from a clean checkout

set -u
cd "$(dirname "$0")/.."
# The sign-off command compares a release with the recorded figures, so
# the record is written in a run of its own
if [ -n "${ZCE_SIGNOFF_RECORD:-}" ] && [ -n "${ZCE_SIGNOFF_RELEASE:-}" ]; then
    echo "ZCE_SIGNOFF_RECORD and ZCE_SIGNOFF_RELEASE go in separate runs: record first, then release"
    exit 2
fi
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

# Start the sign-off command on the whole design
# It runs beside the project's checks below, which take one or two threads
# each, so that they do not add half an hour to the run.
# ZCE_SIGNOFF_RECORD=1 also writes the run's figures to runs/signoff.csv,
# and ZCE_SIGNOFF_RELEASE=1 applies the release bars and compares the
# figures with that file.
echo "=== signoff: started in the background"
rm -f build/signoff-all/signoff.status
( signoff run signoff/zce.toml -j 12 ${ZCE_SIGNOFF_RECORD:+--record} ${ZCE_SIGNOFF_RELEASE:+--release} \
    > build/signoff-all/signoff.log 2>&1
  echo $? > build/signoff-all/signoff.status ) &
signoff_job=$!

# Hold the placed design to the floorplan and scan targets
check floorplan openroad -python -no_splash -exit scripts/check_floorplan.py

# Shift through every chain of the final netlist
check scan-shift make scan-sim

# Reset the synthesized netlist in four states
check reset-xcheck make reset-xcheck

# Measure the figures that the sign-off command leaves out
check slvt make slvt
check port-clocks make port-clocks
check bank-slack make bank-slack
check figures-self-test make figures-self-test
check swap-self-test make swap-selftest

# Measure the drain read latency from every bank
check drain-latency make drain-latency
check drain-latency-self-test make drain-latency-self-test

# Write and check the hand-off views
check handoff make handoff
check handoff-self-test make handoff-selftest

# Wait for the sign-off command
echo "=== signoff: waiting"
wait $signoff_job
if [ "$(cat build/signoff-all/signoff.status 2> /dev/null)" = 0 ]; then
    verdicts=("${verdicts[0]}" "PASS  signoff" "${verdicts[@]:1}")
else
    verdicts=("${verdicts[0]}" "FAIL  signoff (build/signoff-all/signoff.log)" "${verdicts[@]:1}")
    tail -n 20 build/signoff-all/signoff.log
fi

# Print one summary
echo
echo "Summary"
for verdict in "${verdicts[@]}"; do
    echo "$verdict"
done
! printf '%s\n' "${verdicts[@]}" | grep -q '^FAIL'
