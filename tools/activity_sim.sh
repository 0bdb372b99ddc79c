#!/bin/bash
# ============================================================================
# activity_sim.sh : simulation of one bench run, with switching activity
# ============================================================================
# Usage: tools/activity_sim.sh [--gates] TOP FILE_LIST LOG [SAIF SCOPE FROM_PS UNTIL_PS]
# The file list holds sources and plusargs. With SAIF given, the activity of
# the instance SCOPE (a dotted path) from FROM_PS to UNTIL_PS is written there,
# and the run ends at UNTIL_PS.

set -u
specify=""
if [ "${1:-}" = "--gates" ]; then
    # Cell models run without their timing checks, as a zero-delay netlist
    specify="-nospecify"
    shift
fi
if [ $# -ne 3 ] && [ $# -ne 7 ]; then
    echo "usage: tools/activity_sim.sh [--gates] TOP FILE_LIST LOG [SAIF SCOPE FROM_PS UNTIL_PS]" >&2
    exit 2
fi
top=$1
file_list=$2
log=$3
threads=${SIM_THREADS:-4}

activity=()
if [ $# -eq 7 ]; then
    activity=(--activity "$4" --activity-scope "$5" --activity-from "$6" -timeout "$7")
fi

# Netlists carry no timescale of their own
poppy sim $specify --threads "$threads" --build-threads "$threads" --seed 1 \
    --timescale 1ns/1ps "${activity[@]}" --top "$top" -f "$file_list" > "$log" 2>&1
