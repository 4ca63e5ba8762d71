#!/bin/bash
# Flat timing of both levels in both modes
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: flat_timing.sh [--estimate] SLICE_DIR TOP_DIR [WORK]"
estimate=0
if [ "${1:-}" = "--estimate" ]; then
  estimate=1
  shift
fi
slice_dir=${1:?$usage}
top_dir=${2:?$usage}
work=$(realpath -m -s "${3:-$root/build/flat_timing}")

# Take the tool command from the make include
: "${FLAT_TIMING_RUN:?FLAT_TIMING_RUN is not set; run through make, which includes tools/tools.mk}"
: "${PDK_ROOT:?PDK_ROOT is not set}"
: "${FLOW_HOME:?FLOW_HOME is not set}"
rm -rf "$work"
mkdir -p "$work"
export FLAT_STEP FLAT_LEVEL FLAT_DEF FLAT_OUT FLAT_BLOCK_LEF FLAT_MODE FLAT_SDC FLAT_REPORT \
  FLAT_SLICE_NETLIST FLAT_TOP_NETLIST FLAT_SLICE_SPEF_SLOW FLAT_SLICE_SPEF_FAST \
  FLAT_TOP_SPEF_SLOW FLAT_TOP_SPEF_FAST FLAT_CLOCK_TREE

# Find a level's netlist and extracted parasitics
# The flow's final folder holds NAME.v and CORNER.spef; a sign-off run's folder holds
# layout/final.v and parasitics/CORNER.spef.
find_level() {
  local dir=$1 level=$2 corner found
  netlist=""
  for found in "$dir/$level.v" "$dir/layout/final.v"; do
    if [ -f "$found" ]; then netlist=$found; break; fi
  done
  if [ -z "$netlist" ]; then
    echo "flat timing: FAIL, no netlist of $level in $dir ($level.v or layout/final.v)"
    exit 1
  fi
  for corner in slow fast; do
    spef=""
    # Take sign-off's corner names too (slow_1p08V_125C.spef and so on)
    for found in "$dir/$corner.spef" "$dir/parasitics/$corner.spef" "$dir/$level.$corner.spef" \
        "$dir"/parasitics/"$corner"_*.spef; do
      if [ -f "$found" ]; then spef=$found; break; fi
    done
    if [ -z "$spef" ]; then
      echo "flat timing: FAIL, no $corner SPEF of $level in $dir"
      exit 1
    fi
    eval "spef_$corner=\$spef"
  done
}

if [ $estimate -eq 1 ]; then
  # Write netlists and estimated parasitics from the placed DEFs
  echo "flat timing: ESTIMATE from placed layouts, no extracted parasitics"
  FLAT_STEP=estimate
  for level in aa_slice sayama_aa; do
    dir=$slice_dir
    FLAT_BLOCK_LEF=""
    if [ $level = sayama_aa ]; then
      dir=$top_dir
      FLAT_BLOCK_LEF=$slice_dir/aa_slice.lef
    fi
    FLAT_LEVEL=$level FLAT_DEF=$dir/$level.def FLAT_OUT=$work
    status=0
    $FLAT_TIMING_RUN "$root/scripts/flat_timing.tcl" > "$work/estimate_$level.log" 2>&1 || status=$?
    grep "^flat timing:" "$work/estimate_$level.log" || true
    if [ $status -ne 0 ]; then
      echo "flat timing: FAIL, estimate of $level (exit $status, log $work/estimate_$level.log)"
      exit 1
    fi
    cp "$work/$level.spef" "$work/$level.slow.spef"
    mv "$work/$level.spef" "$work/$level.fast.spef"
  done
  slice_dir=$work
  top_dir=$work
  FLAT_CLOCK_TREE=0
else
  FLAT_CLOCK_TREE=1
fi

find_level "$slice_dir" aa_slice
FLAT_SLICE_NETLIST=$netlist FLAT_SLICE_SPEF_SLOW=$spef_slow FLAT_SLICE_SPEF_FAST=$spef_fast
find_level "$top_dir" sayama_aa
FLAT_TOP_NETLIST=$netlist FLAT_TOP_SPEF_SLOW=$spef_slow FLAT_TOP_SPEF_FAST=$spef_fast
echo "flat timing: slice $FLAT_SLICE_NETLIST, $FLAT_SLICE_SPEF_SLOW, $FLAT_SLICE_SPEF_FAST"
echo "flat timing: top $FLAT_TOP_NETLIST, $FLAT_TOP_SPEF_SLOW, $FLAT_TOP_SPEF_FAST"

# Time each mode in a session of its own
FLAT_STEP=flat
failed=0
for mode in func shift; do
  # Take the mode's constraint files from FLAT_SDC_func or FLAT_SDC_shift when given
  given=FLAT_SDC_$mode
  FLAT_MODE=$mode FLAT_SDC=${!given:-$root/constraints/sayama_aa_$mode.sdc} FLAT_REPORT=$work/segments_$mode.txt
  echo "flat timing: timing mode $mode"
  status=0
  $FLAT_TIMING_RUN "$root/scripts/flat_timing.tcl" > "$work/flat_$mode.log" 2>&1 || status=$?
  if [ -f "$FLAT_REPORT" ]; then cat "$FLAT_REPORT"; fi
  grep "^flat timing:" "$work/flat_$mode.log" || true
  if [ $status -ne 0 ] || ! grep -q "^flat timing: segments met in $mode" "$work/flat_$mode.log"; then
    echo "flat timing: FAIL $mode (exit $status, log $work/flat_$mode.log)"
    failed=1
  fi
done

label=PASS
if [ $estimate -eq 1 ]; then
  label="PASS on estimated parasitics of placed layouts, no extracted SPEF"
fi
if [ $failed -ne 0 ]; then
  label=${label/PASS/FAIL}
  echo "flat timing: $label"
  exit 1
fi
echo "flat timing: $label"
