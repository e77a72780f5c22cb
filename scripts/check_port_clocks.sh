#!/usr/bin/env bash
# Clock arrivals at the port registers

set -u
cd "$(dirname "$0")/.."
usage="usage: $0 [--db final.odb] [--spef final.spef | --placement-parasitics] [--report file]"
export ZCE_BUILD=${ZCE_BUILD:-build/zce}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FIGURES_DB=$ZCE_BUILD/final.odb
export FIGURES_SPEF=$ZCE_BUILD/final.spef
export FIGURES_PARASITICS=spef
export FIGURES_REPORT=$ZCE_BUILD/reports/port_clocks.txt

while [ $# -gt 0 ]; do
    case $1 in
        --db) FIGURES_DB=${2:?$usage}; shift 2 ;;
        --spef) FIGURES_SPEF=${2:?$usage}; shift 2 ;;
        --report) FIGURES_REPORT=${2:?$usage}; shift 2 ;;
        # Use placement estimates instead of the extracted SPEF, for development only
        --placement-parasitics) FIGURES_PARASITICS=placement; shift ;;
        *) echo "$usage"; exit 2 ;;
    esac
done
exec openroad -no_init -no_splash -exit -threads 8 scripts/check_port_clocks.tcl
