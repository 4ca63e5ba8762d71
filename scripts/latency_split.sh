#!/bin/bash
# Latency split of the fragment and credit paths at the last slice
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

# Take the simulator command from the make include
: "${SIM4:?SIM4 is not set; run through make, which includes tools/tools.mk}"
: "${PDK_ROOT:?PDK_ROOT is not set}"
sim=${LATENCY_SIM:-$SIM4}
work=${LATENCY_WORK:-$root/build/latency_split}
rm -rf "$work"
mkdir -p "$work"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Collect the sources: the project's RTL, given files, or netlists after --netlist
if [ "${1:-}" = "--netlist" ]; then
  shift
  if [ $# -eq 0 ]; then
    echo "latency split: FAIL, --netlist without netlists"
    exit 1
  fi
  for netlist in "$@"; do
    if [ ! -s "$netlist" ]; then
      echo "latency split: FAIL, no netlist $netlist"
      exit 1
    fi
  done
  rtl=("$@")

  # Give the flops' outputs a small delay in a copy of the cell models
  # Zero-delay flops behind a clock tree would take the new value of the flop before them.
  sed -E 's/^(\s*)buf \((Q|Q_N), int_fwire_IQ/\1buf #0.05 (\2, int_fwire_IQ/' \
    "$cells/sg13g2_stdcell.v" > "$work/cells.v"
  if [ "$(grep -c 'buf #0.05 (Q' "$work/cells.v")" -lt 14 ]; then
    echo "latency split: FAIL, the flop models were not found in $cells/sg13g2_stdcell.v"
    exit 1
  fi
  cell_models=$work/cells.v
elif [ $# -gt 0 ]; then
  rtl=("$@")
  cell_models=$cells/sg13g2_stdcell.v
else
  rtl=("$root"/rtl/*.v)
  cell_models=$cells/sg13g2_stdcell.v
fi
{
  echo "$root/tb/tb_fault_pkg.sv"
  printf '%s\n' "${rtl[@]}"
  echo "$root/tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$root/tb/models/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  echo "-v $cells/sg13g2_udp.v"
  echo "-v $cell_models"
  echo "$root/scripts/latency_split_tb.sv"
} > "$work/files.f"

# Simulate and look for the pass line
echo "latency split: simulating ${#rtl[@]} files: ${rtl[*]##*/}"
status=0
$sim -f "$work/files.f" --top latency_split_tb > "$work/sim.log" 2>&1 || status=$?
grep -E "FIGURE|ERROR|reset released" "$work/sim.log" || true
if [ $status -ne 0 ] || ! grep -q "^LATENCY PASS" "$work/sim.log"; then
  echo "latency split: FAIL (simulator exit $status, log $work/sim.log)"
  tail -5 "$work/sim.log"
  exit 1
fi
echo "latency split: PASS"
