#!/bin/bash
# ============================================================================
# prove.sh : one task of a formal property check
# ============================================================================
# Usage: tools/prove.sh CONFIG TASK SECONDS LOG
# Runs in the folder of CONFIG. Exits with the checker's status, or with 124
# when the task is still running after SECONDS.

set -u
if [ $# -ne 4 ]; then
    echo "usage: tools/prove.sh CONFIG TASK SECONDS LOG" >&2
    exit 2
fi
config=$1
task=$2
seconds=$3
log=$(realpath -m "$4")

cd "$(dirname "$config")" || exit 2
timeout --kill-after=10 "$seconds" sby -f "$(basename "$config")" "$task" > "$log" 2>&1
