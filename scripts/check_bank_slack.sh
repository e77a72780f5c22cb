#!/usr/bin/env bash
# Worst slack per staging bank, see scripts/check_bank_slack.tcl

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

while [ $# -gt 0 ]; do
    case $1 in
        --db) FIGURES_DB=${2:?$usage}; shift 2 ;;
        --spef) FIGURES_SPEF=${2:?$usage}; shift 2 ;;
        --report) FIGURES_REPORT=${2:?$usage}; shift 2 ;;
        # Constraints read after the func constraints, for the self-test
        --extra-sdc) FIGURES_EXTRA_SDC=${2:?$usage}; shift 2 ;;
        # Development only: placement estimates instead of the extracted SPEF
        --placement-parasitics) FIGURES_PARASITICS=placement; shift ;;
        *) echo "$usage"; exit 2 ;;
    esac
done
exec openroad -no_init -no_splash -exit -threads 8 scripts/check_bank_slack.tcl
