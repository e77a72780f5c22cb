#!/usr/bin/env bash
# Worst slack per staging bank

set -u
cd "$(dirname "$0")/.."
usage="usage: $0 [--db final.odb] [--spef final.spef | --placement-parasitics] [--report file] [--extra-sdc file]"
export ZCE_BUILD=${ZCE_BUILD:-build/zce}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FIGURES_DB=$ZCE_BUILD/final.odb
export FIGURES_SPEF=$ZCE_BUILD/final.spef
export FIGURES_PARASITICS=spef
export FIGURES_REPORT=$ZCE_BUILD/reports/bank_slack.txt
export FIGURES_EXTRA_SDC=
threads=${ZCE_THREADS:-8}

while [ $# -gt 0 ]; do
    case $1 in
        --db) FIGURES_DB=${2:?$usage}; shift 2 ;;
        --spef) FIGURES_SPEF=${2:?$usage}; shift 2 ;;
        --report) FIGURES_REPORT=${2:?$usage}; shift 2 ;;
        # Constraints read after the func constraints, for the self-test
        --extra-sdc) FIGURES_EXTRA_SDC=${2:?$usage}; shift 2 ;;
        # Use placement estimates instead of the extracted SPEF, for development only
        --placement-parasitics) FIGURES_PARASITICS=placement; shift ;;
        *) echo "$usage"; exit 2 ;;
    esac
done

# Unpack the FF Liberty beside the SS copies
# These are the files that the hand-off unpacks for its fast model, and the
# same rule makes them when the hand-off has not run yet.
status=0
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
for slow in "$ZCE_BUILD"/lib/asap7sc7p5t_*_SS_nldm_*.lib; do
    [ -e "$slow" ] || continue
    fast=${slow/_SS_nldm_/_FF_nldm_}
    [ -e "$fast" ] && continue
    name=$(basename "$fast")
    echo "Unpacking $fast"
    if [ -e "$nldm/$name.gz" ]; then
        gunzip -c "$nldm/$name.gz" > "$fast.partial" && mv "$fast.partial" "$fast"
    elif [ -e "$nldm/$name" ]; then
        cp "$nldm/$name" "$fast"
    else
        echo "FAIL  bank slack: no FF Liberty $name in $nldm"
        status=1
    fi
done

# Time each corner in its own session
for corner in slow fast; do
    echo "=== bank slack, $corner corner"
    start=$SECONDS
    FIGURES_STEP=$corner openroad -no_init -no_splash -exit -threads "$threads" scripts/check_bank_slack.tcl \
        || status=1
    echo "$corner corner took $((SECONDS - start)) s"
done

# Merge the corners into the report
echo "=== bank slack, table"
FIGURES_STEP=table openroad -no_init -no_splash -exit -threads 1 scripts/check_bank_slack.tcl || status=1
exit $status
