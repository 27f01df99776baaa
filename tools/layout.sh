#!/bin/sh
# ============================================================================
# layout.sh
# Runs one layout stage in laypnr and checks its log
# ============================================================================
set -eu

tool=$1
script=$2
log=$3

mkdir -p "$(dirname "$log")"
status=0
"$tool" -exit "$script" > "$log" 2>&1 || status=$?

if [ "$status" -ne 0 ]; then
  tail -20 "$log"
  echo "layout.sh: $script stopped with status $status (log $log)" >&2
  exit 1
fi
if grep -E '^(\[ERROR|Error:)' "$log" > /dev/null; then
  grep -E '^(\[ERROR|Error:)' "$log" | head -5
  echo "layout.sh: $script reported errors (log $log)" >&2
  exit 1
fi
grep -E '^hje_(slice|top) [a-z_]+: ' "$log" || true
