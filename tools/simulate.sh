#!/bin/sh
# ============================================================================
# simulate.sh
# One four-state simulation run in poppy
# ============================================================================
# simulate.sh FILE_LIST TOP LOG [NAME=VALUE ...] [+PLUSARG ...]
# NAME=VALUE words become macro definitions. The exit status is poppy's,
# which is 1 on $error or a failed assertion.
set -eu

if [ $# -lt 3 ]; then
  echo "usage: simulate.sh FILE_LIST TOP LOG [NAME=VALUE ...] [+PLUSARG ...]" >&2
  exit 2
fi
files=$1
top=$2
log=$3
shift 3

set -- "$@" --end--
while [ "$1" != --end-- ]; do
  case $1 in
    +*) set -- "$@" "$1" ;;
    *=*) set -- "$@" -D "$1" ;;
    *) echo "simulate.sh: unknown word $1" >&2; exit 2 ;;
  esac
  shift
done
shift

mkdir -p "$(dirname "$log")"
status=0
"${POPPY:-poppy}" sim --timescale 1ps/1ps -nospecify --threads "${SIMULATION_THREADS:-4}" \
  -f "$files" --top "$top" "$@" > "$log" 2>&1 || status=$?
exit $status
