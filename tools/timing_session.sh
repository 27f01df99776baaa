#!/bin/sh
# ============================================================================
# timing_session.sh
# One timing session of a Tcl script in laypnr
# ============================================================================
# timing_session.sh SCRIPT LOG THREADS
# The script takes its inputs from the environment. laypnr times a flat
# netlist of both levels in about half a minute, where sta takes eight.
set -eu

if [ $# -ne 3 ]; then
  echo "usage: timing_session.sh SCRIPT LOG THREADS" >&2
  exit 2
fi
script=$1
log=$2
threads=$3

mkdir -p "$(dirname "$log")"
status=0
"${LAYPNR:-laypnr}" -threads "$threads" -exit "$script" > "$log" 2>&1 || status=$?
if [ "$status" -eq 0 ] && grep -E '^(\[ERROR|Error:)' "$log" > /dev/null; then
  status=1
fi
exit $status
