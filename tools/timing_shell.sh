#!/bin/bash
# ============================================================================
# timing_shell.sh : timing and power script in the layout tool's shell
# ============================================================================
# Usage: tools/timing_shell.sh SCRIPT LOG
# The script holds OpenROAD and OpenSTA commands only.

set -u
if [ $# -ne 2 ]; then
    echo "usage: tools/timing_shell.sh SCRIPT LOG" >&2
    exit 2
fi
threads=${TIMING_THREADS:-4}

/usr/local/bin/laypnr -no_init -no_splash -threads "$threads" -exit "$1" > "$2" 2>&1
