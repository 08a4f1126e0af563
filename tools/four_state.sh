#!/bin/bash
set -euo pipefail

work=$1
bench=$2
shift 2
simulator=${SIMULATOR:-poppy}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$work"
{
  echo "-DFUNCTIONAL"
  echo "--timescale 1ns/1ps"
  printf '%s\n' "$@"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  echo "-v $cells/sg13g2_udp.v"
  echo "-v $cells/sg13g2_stdcell.v"
  echo "$bench"
} > "$work/files.f"

# Four states from power-up, so registers start at X. The run fails on any
# error and also when it ends without its closing line.
status=0
"$simulator" sim -f "$work/files.f" --top four_state_tb --seed 1 --threads 2 \
  > "$work/sim.log" 2>&1 || status=$?
grep -iE '^error|four-state' "$work/sim.log" | head -20 || true
if [ "$status" -ne 0 ] || ! grep -q 'FOUR-STATE PASS' "$work/sim.log"; then
  echo "FAIL four-state (simulator exit $status, log $work/sim.log)"
  exit 1
fi
echo "PASS four-state"
