#!/bin/bash
set -euo pipefail

work=$1
channel=$2
top=$3
root=$(cd "$(dirname "$0")/.." && pwd)
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

for file in "$channel" "$top" "$liberty"; do
  if [ ! -f "$file" ]; then
    echo "FAIL scan-shift: $file is missing"
    exit 1
  fi
done
mkdir -p "$work"

# CELL MODELS
# Functional models from the Liberty. It gives none for the clock gate,
# whose model is the project's own.
TMPDIR=/tmp yosys -q -l "$work/cells.log" \
  -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v"

# NETLISTS
# The layout tool gives some instances the names of nets, which Verilator
# refuses, so every instance gets a suffix in a copy.
rename='s/^( *)(sg13g2_[a-z0-9_]+|RM_IHPSG13_[A-Za-z0-9_]+|tfb_channel) +(\\[^ ]+|[A-Za-z_][A-Za-z0-9_$]*) +\(/\1\2 \3__instance (/'
sed -E "$rename" "$channel" > "$work/channel_netlist.v"
sed -E "$rename" "$top" > "$work/top_netlist.v"

# BUILD
rm -rf "$work/obj"
verilator --binary --timing -j 3 --Mdir "$work/obj" --top-module scan_shift_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique \
  "$work/cells.v" "$root/tests/cases/scan_cells.v" "$work/channel_netlist.v" "$work/top_netlist.v" \
  "$root/tests/cases/scan_shift_tb.sv" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "FAIL scan-shift: the netlists do not build"; exit 1; }

# RUN
# Every register starts from a random value.
"$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 > "$work/run.log" 2>&1 \
  || { tail -20 "$work/run.log"; echo "FAIL scan-shift: the run stopped"; exit 1; }
grep "^CHAIN" "$work/run.log" || true

# COUNTS
# Each level's chains must hold every scan flop of that level once. Spare
# flops with their clock pin on a tie cell or a constant are in no chain and
# stay out of the count. A clocked spare flop is counted, and named.
count_flops() {
  awk '
    BEGIN { RS = ";" }
    $1 ~ /^sg13g2_tie/ {
      net = $0
      sub(/.*\.L_(LO|HI)\(/, "", net)
      sub(/\).*/, "", net)
      gsub(/[ \t\n]/, "", net)
      tied[net] = 1
    }
    $1 ~ /^sg13g2_sdf/ {
      net = $0
      sub(/.*\.CLK\(/, "", net)
      sub(/\).*/, "", net)
      gsub(/[ \t\n]/, "", net)
      flops++
      name[flops] = $2
      clock[flops] = net
    }
    END {
      count = 0
      clocked = ""
      for (k = 1; k <= flops; k++) {
        spare = name[k] ~ /^\\?spare_/
        if (spare && (clock[k] in tied || clock[k] ~ /^1\047b/))
          continue
        count++
        if (spare)
          clocked = clocked " " name[k]
      }
      print count clocked
    }' "$1"
}
read -r top_flops top_spares <<< "$(count_flops "$top")"
read -r channel_flops channel_spares <<< "$(count_flops "$channel")"

awk -v top="$top_flops" -v channel="$channel_flops" -v top_spares="$top_spares" \
  -v channel_spares="$channel_spares" '
  /^CHAIN [0-9]+ length/ { length_of[$2] = $4; found++ }
  /^SCAN PASS/ { passed = 1 }
  END {
    failures = 0
    if (!passed || found != 20) {
      print "FAIL scan-shift: " found " of 20 chains shift their pattern"
      exit 1
    }
    sum = length_of[0] + length_of[1] + length_of[2] + length_of[3]
    if (top_spares != "") top_note = " (clocked spare flops: " top_spares ")"
    if (channel_spares != "") channel_note = " (clocked spare flops: " channel_spares ")"
    printf "top chains 0-3: %d flops, netlist has %d%s\n", sum, top, top_note
    if (sum != top) failures++
    for (k = 0; k < 4; k++) {
      base = 4 * k + 4
      sum = length_of[base] + length_of[base + 1] + length_of[base + 2] + length_of[base + 3]
      printf "u_chan%d chains %d-%d: %d flops, netlist has %d%s\n", k, base, base + 3, sum, channel, channel_note
      if (sum != channel) failures++
    }
    if (failures) {
      print "FAIL scan-shift: " failures " levels have scan flops outside their chains"
      exit 1
    }
    print "PASS scan-shift: 20 chains"
  }' "$work/run.log"
