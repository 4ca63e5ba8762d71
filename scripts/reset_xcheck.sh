#!/bin/bash
# Four-state check of the control outputs after reset
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

# Take the simulator command from the make include
: "${SIM4:?SIM4 is not set; run through make, which includes tools/tools.mk}"
: "${PDK_ROOT:?PDK_ROOT is not set}"
work=${RESET_WORK:-$root/build/reset_xcheck}
bench=${RESET_BENCH:-$root/scripts/reset_xcheck_tb.sv}
mkdir -p "$work"

# Collect the sources, the project's RTL unless files are given
if [ $# -gt 0 ]; then
  rtl=("$@")
else
  rtl=("$root"/rtl/*.v)
fi
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
{
  echo "$root/tb/tb_fault_pkg.sv"
  printf '%s\n' "${rtl[@]}"
  echo "$root/tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$root/tb/models/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  echo "-v $cells/sg13g2_udp.v"
  echo "-v $cells/sg13g2_stdcell.v"
  echo "$bench"
} > "$work/files.f"

# Simulate and look for the pass line
echo "reset xcheck: simulating $(( ${#rtl[@]} )) RTL files"
status=0
$SIM4 -f "$work/files.f" --top reset_xcheck_tb > "$work/sim.log" 2>&1 || status=$?
grep -E "FIGURE|ERROR|resets|checked|unknown" "$work/sim.log" || true
if [ $status -ne 0 ] || ! grep -q "^XCHECK PASS" "$work/sim.log"; then
  echo "reset xcheck: FAIL (simulator exit $status, log $work/sim.log)"
  tail -5 "$work/sim.log"
  exit 1
fi
echo "reset xcheck: PASS"
