#!/bin/bash
# ============================================================================
# simulate.sh : four-state simulation of one testbench
# ============================================================================
# Usage: tools/simulate.sh [--gates] TOP FILE_LIST LOG
# Exits with the simulator's status, which is 1 on $error or $fatal.

set -u
specify=""
if [ "${1:-}" = "--gates" ]; then
    # Cell models run without their timing checks, as a zero-delay netlist
    specify="-nospecify"
    shift
fi
if [ $# -ne 3 ]; then
    echo "usage: tools/simulate.sh [--gates] TOP FILE_LIST LOG" >&2
    exit 2
fi
top=$1
file_list=$2
log=$3

poppy sim $specify --threads 4 --build-threads 4 --seed 1 \
    --top "$top" -f "$file_list" > "$log" 2>&1
