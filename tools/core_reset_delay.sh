#!/bin/bash
set -euo pipefail

work=$1
corner=$2
sdf=$3
window=$4
channel_netlist=$5
top_netlist=$6
bench=$7
simulator=${SIMULATOR:-poppy}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

for file in "$sdf" "$window" "$channel_netlist" "$top_netlist" "$bench"; do
  if [ ! -f "$file" ]; then
    echo "FAIL core-reset-delay $corner: $file is missing"
    exit 1
  fi
done
case $corner in
  slow) delays=max ;;
  fast) delays=min ;;
  *) echo "FAIL core-reset-delay: no corner $corner"; exit 1 ;;
esac
mkdir -p "$work"

# FILE LIST
# No FUNCTIONAL define, so that the cells and the SRAMs keep their specify
# blocks for the annotation.
{
  echo "--timescale 1ns/1ps"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  echo "-v $cells/sg13g2_udp.v"
  echo "-v $cells/sg13g2_stdcell.v"
  echo "$channel_netlist"
  echo "$top_netlist"
  echo "$bench"
} > "$work/files.f"

# WINDOWS
names=(core_clock_mean fabric_clock_mean)
for channel in 0 1 2 3; do
  names+=("dac${channel}_earliest" "dac${channel}_latest" "dac${channel}_required")
done
plusargs=(+corner="$corner")
for name in "${names[@]}"; do
  value=$(awk -v name="$name" '$1 == name { print $2 }' "$window")
  if [ -z "$value" ]; then
    echo "FAIL core-reset-delay $corner: $window gives no $name"
    exit 1
  fi
  plusargs+=(+"${name}_ns=$value")
done

# RUN
# Timing checks only report, so a first stage takes a change inside its
# window as a clean 0 or 1, and the bench reads which edge took it.
status=0
start=$(date +%s)
/usr/bin/time -f 'time %e s, memory %M kB' -o "$work/usage.txt" \
  "$simulator" sim -f "$work/files.f" --top core_reset_delay_tb --seed 1 --threads 2 \
  -sdf "$delays:core_reset_delay_tb.dut=$sdf" -tchk_report "$work/timing_checks.tsv" "${plusargs[@]}" \
  > "$work/sim.log" 2>&1 || status=$?
grep -E '^\[sdf\]|^\[tchk\]|^MISMATCH|^CORE-RESET-DELAY|^ERROR' "$work/sim.log" | grep -vE '^CORE-RESET-DELAY [a-z]+: reset [0-9]+ ' | head -60 || true
echo "simulation: $(cat "$work/usage.txt" 2>/dev/null || echo "$(( $(date +%s) - start )) s")"

# ANNOTATION
# Every cell and wire of both levels must take its entry. The SRAMs keep a
# few path rows at their defaults, which the summary counts as partial.
summary=$(grep '^\[sdf\]' "$work/sim.log" || true)
failures=()
if [ -z "$summary" ]; then
  failures+=("no annotation summary")
else
  grep -qE '\(0 not found, 0 CELLTYPE mismatch\)' <<< "$summary" || failures+=("cells of the SDF not in the netlist")
  grep -q 'parse errors 0;' <<< "$summary" || failures+=("SDF parse errors")
  grep -q 'skipped constructs 0;' <<< "$summary" || failures+=("SDF constructs skipped")
  grep -q ', 0 unresolved)' <<< "$summary" || failures+=("unresolved wires")
  grep -qE '\([0-9]+ partial, 0 not,' <<< "$summary" || failures+=("instances without annotation")
  partial=$(sed -nE 's/.*\(([0-9]+) partial, 0 not.*/\1/p' <<< "$summary")
  [ "${partial:-99}" -le 20 ] || failures+=("$partial instances partly annotated, more than the 20 SRAMs")
fi

# TIMING CHECKS
# Violations are expected at every synchronizer: at the first stage, at
# the flip-flops whose clear the raw reset releases (held_n and both stages
# of the core-ready synchronizer), and at the scan input of a reset
# synchronizer's second stage, which the chain joins to held_n. Elsewhere
# they are accepted only before the power-up resets end and in the five
# cycles after a fall of rst_core_n, where asynchronous clears reach logic
# mid-cycle on paths that sign-off does not time. Those are counted by
# instance.
if [ ! -f "$work/timing_checks.tsv" ]; then
  failures+=("no timing-check report")
else
  awk -F'\t' -v simlog="$work/sim.log" -v window=41666 '
    BEGIN {
      while ((getline line < simlog) > 0) {
        if (match(line, /power-up resets released at [0-9.]+/)) { split(substr(line, RSTART, RLENGTH), word, " "); start = word[5] * 1000 }
        if (match(line, /reset [0-9]+ fell at [0-9.]+/)) { split(substr(line, RSTART, RLENGTH), word, " "); falls[++count] = word[5] * 1000 }
      }
    }
    NR == 1 { next }
    $2 ~ /u_(reset|rst|ready_rst)_sync\.(held_n|stage[12])\$|_sync\.stage1\$/ { synchronizers++; next }
    {
      if ($1 < start) { powerup++; next }
      for (i = 1; i <= count; i++) if ($1 >= falls[i] && $1 <= falls[i] + window) { near[$2 " " $4]++; next }
      print "outside: " $0; outside++
    }
    END {
      printf "timing checks: %d at synchronizers, %d before the power-up resets end\n", synchronizers, powerup
      for (name in near) printf "timing checks: %d within five cycles of a fall at %s\n", near[name], name
      printf "timing checks: %d elsewhere\n", outside
    }' "$work/timing_checks.tsv" > "$work/timing_checks.txt"
  cat "$work/timing_checks.txt"
  grep -q '^timing checks: 0 elsewhere' "$work/timing_checks.txt" || failures+=("timing-check violations away from the synchronizers and the resets")
fi

if [ "$status" -ne 0 ] || ! grep -q '^CORE-RESET-DELAY PASS' "$work/sim.log"; then
  failures+=("simulator exit $status")
fi
if [ ${#failures[@]} -gt 0 ]; then
  printf 'FAIL core-reset-delay %s: %s (log %s)\n' "$corner" "$(IFS=,; echo "${failures[*]}" | sed 's/,/, /g')" "$work/sim.log"
  exit 1
fi
echo "PASS core-reset-delay $corner"
