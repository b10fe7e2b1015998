#!/usr/bin/env bash
# ============================================================================
# simulate.sh: one run of the project's simulator
# ============================================================================
set -euo pipefail

if [ $# -lt 4 ]; then
  echo "usage: $0 rtl|netlist TOP FILE_LIST SEED [PLUSARG ...]" >&2
  exit 2
fi
mode=$1
top=$2
file_list=$3
seed=$4
shift 4

SIM_EXE=${SIM_EXE:-poppy}
SIM_THREADS=${SIM_THREADS:-4}
command -v "$SIM_EXE" > /dev/null || { echo "simulator not found: $SIM_EXE" >&2; exit 2; }
[ -f "$file_list" ] || { echo "file list not found: $file_list" >&2; exit 2; }

# ---------------------------------------------------------------- options by mode
# A netlist runs from X with its cells' specify blocks off, so the kit's
# zero delays take no part
case $mode in
  rtl)     options=() ;;
  netlist) options=(-nospecify) ;;
  *)       echo "unknown mode: $mode" >&2; exit 2 ;;
esac

# The simulator exits 1 on $error, $fatal or a failed assertion
exec "$SIM_EXE" sim "${options[@]}" --threads "$SIM_THREADS" --seed "$seed" \
  -f "$file_list" --top "$top" "$@"
