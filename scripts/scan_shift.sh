#!/bin/bash
# Scan shift simulation of one level
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: scan_shift.sh aa_slice|sayama_aa LAYOUT.def|NETLIST.v [WORK]"
level=${1:?$usage}
layout=${2:?$usage}
work=$(realpath -m -s "${3:-$root/build/scan_shift/$level}")

# Take the tool commands from the make include
: "${SCAN_TRACE:?SCAN_TRACE is not set; run through make, which includes tools/tools.mk}"
: "${SCAN_SIM:?SCAN_SIM is not set; run through make, which includes tools/tools.mk}"
: "${PDK_ROOT:?PDK_ROOT is not set}"
: "${FLOW_HOME:?FLOW_HOME is not set}"

# Pick the views of the level
platform=$FLOW_HOME/platforms/ihp-sg13g2
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef
lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef"
case $level in
  aa_slice)
    lefs="$lefs $srams/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $srams/RM_IHPSG13_1P_256x16_c2_bm_bist.lef"
    resets="rst_n"
    define=""
    ;;
  sayama_aa)
    lefs="$lefs ${SCAN_SLICE_LEF:-$root/build/aa_slice/placed/aa_slice.lef}"
    resets="rst_n axi_rst_n"
    define="+define+SCAN_TOP_LEVEL"
    ;;
  *)
    echo "scan shift: FAIL, unknown level $level"
    exit 1
    ;;
esac
if [ ! -f "$layout" ]; then
  echo "scan shift: FAIL, no layout or netlist $layout"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# Trace the chains and write the netlist
echo "scan shift: tracing $level in $layout"
status=0
SCAN_LEFS="$lefs" SCAN_LAYOUT=$(realpath "$layout") SCAN_TOP=$level SCAN_WORK=$work \
  SCAN_RESET_PORTS="$resets" $SCAN_TRACE "$root/scripts/scan_shift.tcl" > "$work/trace.log" 2>&1 || status=$?
grep "^scan trace:" "$work/trace.log" || true
if [ $status -ne 0 ] || ! grep -q "chains traced$" "$work/trace.log"; then
  echo "scan shift: FAIL (trace exit $status, log $work/trace.log)"
  exit 1
fi

# Pass every chain with flops to the bench
plusargs=()
while read -r index state length invert last detail; do
  case $state in
    ok) plusargs+=("+length$index=$length" "+invert$index=$invert") ;;
    through) ;;
    *) echo "scan shift: FAIL, chain $index is $state"; exit 1 ;;
  esac
done < "$work/chains.txt"
if [ ${#plusargs[@]} -eq 0 ]; then
  echo "scan shift: FAIL, no chain with flops in $level"
  exit 1
fi

# Give the flops' outputs a small delay in a copy of the cell models
# Zero-delay flops behind a clock tree would take the new value of their scan neighbour.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sed -E 's/^(\s*)buf \((Q|Q_N), int_fwire_IQ/\1buf #0.05 (\2, int_fwire_IQ/' \
  "$cells/sg13g2_stdcell.v" > "$work/cells.v"
if [ "$(grep -c 'buf #0.05 (Q' "$work/cells.v")" -lt 14 ]; then
  echo "scan shift: FAIL, the flop models were not found in $cells/sg13g2_stdcell.v"
  exit 1
fi
{
  echo "-v $cells/sg13g2_udp.v"
  echo "-v $work/cells.v"
  echo "$work/stubs.v"
  echo "$work/netlist.v"
  echo "$root/tb/scan/scan_shift_tb.sv"
} > "$work/files.f"

# Simulate and look for the pass line
echo "scan shift: simulating ${#plusargs[@]} arguments: ${plusargs[*]}"
status=0
$SCAN_SIM -f "$work/files.f" $define --top scan_shift_tb "${plusargs[@]}" > "$work/sim.log" 2>&1 || status=$?
grep -E "^CHAIN|^SCAN SHIFT|scan shift:.*got" "$work/sim.log" || true
if [ $status -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$work/sim.log"; then
  echo "scan shift: FAIL $level (simulator exit $status, log $work/sim.log)"
  tail -5 "$work/sim.log"
  exit 1
fi
echo "scan shift: PASS $level"
