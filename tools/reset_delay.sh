#!/bin/bash
set -euo pipefail

work=$1
corner=$2
sdf=$3
window=$4
netlist=$5
bench=$6
simulator=${SIMULATOR:-poppy}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

for file in "$sdf" "$window" "$netlist" "$bench"; do
  if [ ! -f "$file" ]; then
    echo "FAIL reset-delay $corner: $file is missing"
    exit 1
  fi
done
case $corner in
  slow) delays=max ;;
  fast) delays=min ;;
  *) echo "FAIL reset-delay: no corner $corner"; exit 1 ;;
esac
mkdir -p "$work"

# FILE LIST
# No FUNCTIONAL define, so that the cells and the SRAM keep their specify
# blocks for the annotation.
{
  echo "--timescale 1ns/1ps"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "-v $cells/sg13g2_udp.v"
  echo "-v $cells/sg13g2_stdcell.v"
  echo "$netlist"
  echo "$bench"
} > "$work/files.f"

# WINDOW
plusargs=(+corner="$corner")
for name in clock_mean dac_earliest dac_latest; do
  value=$(awk -v name="$name" '$1 == name { print $2 }' "$window")
  if [ -z "$value" ]; then
    echo "FAIL reset-delay $corner: $window gives no $name"
    exit 1
  fi
  plusargs+=(+"${name}_ns=$value")
done

# RUN
# Timing checks only report, so the first synchronizer stage takes a fall
# inside its window as a clean 0 or 1, both of which the bench accepts.
status=0
"$simulator" sim -f "$work/files.f" --top reset_delay_tb --seed 1 --threads 2 \
  -sdf "$delays:reset_delay_tb.dut=$sdf" -tchk_report "$work/timing_checks.tsv" "${plusargs[@]}" \
  > "$work/sim.log" 2>&1 || status=$?
grep -E '^\[sdf\]|^\[tchk\]|^MISMATCH|^RESET-DELAY|^ERROR' "$work/sim.log" | head -40 || true

# ANNOTATION
# The only entries left over are the wires to the antenna diodes, which the
# routed DEF holds and the netlist does not.
summary=$(grep '^\[sdf\]' "$work/sim.log" || true)
diodes=$(grep -cE '^ *\(INTERCONNECT [^ ]+ (input_diode_[0-9]+|ANTENNA_[0-9]+)\.' "$sdf" || true)
unresolved=$(sed -nE 's/.* ([0-9]+) unresolved.*/\1/p' <<< "$summary")
failures=()
if [ -z "$summary" ]; then
  failures+=("no annotation summary")
else
  grep -qE '\(0 not found, 0 CELLTYPE mismatch\)' <<< "$summary" || failures+=("cells of the SDF not in the netlist")
  grep -q 'parse errors 0;' <<< "$summary" || failures+=("SDF parse errors")
  grep -q 'skipped constructs 0;' <<< "$summary" || failures+=("SDF constructs skipped")
  grep -qE '\([0-9]+ partial, 0 not,' <<< "$summary" || failures+=("instances without annotation")
  [ "$unresolved" = "$diodes" ] || failures+=("$unresolved unresolved wires against $diodes to antenna cells")
fi

# TIMING CHECKS
# Violations are expected only where rst_core_n meets the clock: the first
# synchronizer stage, and the scan input of the second, which the chain
# joins to the same net.
if [ ! -f "$work/timing_checks.tsv" ]; then
  failures+=("no timing-check report")
else
  others=$(awk -F'\t' 'NR > 1 && $2 !~ /\.u_reset_sync\.stage[12]\$/' "$work/timing_checks.tsv" | wc -l)
  [ "$others" -eq 0 ] || failures+=("$others timing-check violations outside the reset synchronizer")
fi

if [ "$status" -ne 0 ] || ! grep -q '^RESET-DELAY PASS' "$work/sim.log"; then
  failures+=("simulator exit $status")
fi
if [ ${#failures[@]} -gt 0 ]; then
  printf 'FAIL reset-delay %s: %s (log %s)\n' "$corner" "$(IFS=,; echo "${failures[*]}" | sed 's/,/, /g')" "$work/sim.log"
  exit 1
fi
echo "PASS reset-delay $corner"
