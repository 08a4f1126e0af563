#!/bin/bash
set -euo pipefail

out=$HANDOFF_DIR
readback=$out/readback
channel=$out/tfb_channel
core=$out/tfb_core
constraints=$out/constraints
corners="slow typ fast"
instances="u_chan0 u_chan1 u_chan2 u_chan3"

rm -rf "$out"
mkdir -p "$readback" "$channel" "$core" "$constraints"

# SIGN-OFF RUNS
# Both runs must have judged the layouts and views handed off here.
signoff_ok=1
python3 scripts/handoff_signoff.py "$CHANNEL_SIGNOFF/report.json" --level "${CHANNEL_RUN:-tfb_channel}" \
  --accept $HANDOFF_ACCEPT > "$readback/signoff.txt" || signoff_ok=0
python3 scripts/handoff_signoff.py "$CORE_SIGNOFF/report.json" --level "${CORE_RUN:-tfb_core}" \
  --accept $HANDOFF_ACCEPT >> "$readback/signoff.txt" || signoff_ok=0
cat "$readback/signoff.txt"
if [ "$signoff_ok" -eq 0 ]; then
  echo "FAIL handoff: the sign-off runs do not cover these layouts, so run make signoff first"
  exit 1
fi

# VIEWS
origin=$out/origin.txt
: > "$origin"
take() {
  cp "$1" "$2"
  echo "${2#$out/} <- $1" >> "$origin"
}

take "$CHANNEL_GDS" "$channel/tfb_channel.gds"
take "$CORE_GDS" "$core/tfb_core.gds"
take "$CORE_FLAT_GDS" "$core/tfb_core_flat.gds"
take "$CHANNEL_VIEWS_DIR/tfb_channel.lef" "$channel/tfb_channel.lef"
take "$CORE_VIEWS_DIR/tfb_core.lef" "$core/tfb_core.lef"
take "$CHANNEL_SIGNOFF/layout/final.v" "$channel/tfb_channel.v"
take "$CORE_SIGNOFF/layout/final.v" "$core/tfb_core.v"
for corner in $corners; do
  spef_name=SPEF_$corner
  take "$CHANNEL_VIEWS_DIR/tfb_channel_$corner.lib" "$channel/tfb_channel_$corner.lib"
  take "$CORE_VIEWS_DIR/tfb_core_$corner.lib" "$core/tfb_core_$corner.lib"
  take "$CHANNEL_SIGNOFF/parasitics/${!spef_name}.spef" "$channel/tfb_channel_$corner.spef"
  take "$CORE_SIGNOFF/parasitics/${!spef_name}.spef" "$core/tfb_core_$corner.spef"
done
for extra in $CHANNEL_EXTRAS; do
  take "$extra" "$channel/$(basename "$extra")"
done

# SPARE CELLS
# Each level's list from the spare-cell check, and the notes' list of both
for list in "$CHANNEL_SPARES" "$CORE_SPARES" "$SPARE_LIST"; do
  if [ ! -s "$list" ]; then
    echo "FAIL handoff: the spare-cell list $list is missing, so run make check-spare-cells and make handoff-spares"
    exit 1
  fi
done
take "$CHANNEL_SPARES" "$channel/tfb_channel_spare_cells.csv"
take "$CORE_SPARES" "$core/tfb_core_spare_cells.csv"

# CONSTRAINTS
for sdc in $SDC_FILES "$BUDGET_FILE" "$BUDGET_DOC"; do
  take "$sdc" "$constraints/$(basename "$sdc")"
done
budget_csv=$constraints/$(basename "$BUDGET_FILE" .tcl).csv
tclsh scripts/handoff_budgets.tcl "$BUDGET_FILE" "$budget_csv"
echo "${budget_csv#$out/} <- $BUDGET_FILE (budget table)" >> "$origin"
take "$NOTES" "$out/$(basename "$NOTES")"
take "$SPARE_LIST" "$out/$(basename "$SPARE_LIST")"

# What each SDC reads at run time
for sdc in $SDC_FILES; do
  {
    echo "constraints/$(basename "$sdc") reads:"
    grep -h -E '^\s*source ' "$sdc" | sed -E 's/^\s*/  /'
    grep -o -h -E '::env\([A-Z_]+\)' "$sdc" | sort -u | sed -E 's/^::env\((.*)\)$/  environment variable \1 (optional)/'
  } >> "$origin"
done

# READ-BACK
# One session for each view, with no project setting in the environment, so
# that the constraints find their files beside them.
unset PROJECT_DIR TFB_ROOT CHANNEL_VIEWS
failed=0
session() {
  local name=$1 tool=$2 script=$3
  shift 3
  if env "$@" "$tool" -no_init -no_splash -threads "$READ_THREADS" -exit "$script" > "$readback/$name.log" 2>&1; then
    grep -h '^PASS' "$readback/$name.log" | tail -1
  else
    failed=$((failed + 1))
    grep -h '^FAIL' "$readback/$name.log" || tail -5 "$readback/$name.log"
    echo "FAIL $name (log $readback/$name.log)"
  fi
}

for level in tfb_channel tfb_core; do
  for corner in $corners; do
    session "liberty_${level}_$corner" sta scripts/handoff_liberty.tcl READ_LIBERTY="$out/$level/${level}_$corner.lib" \
      READ_CELL=$level READ_PINS="$readback/pins_liberty_${level}_$corner.txt"
  done
  session "lef_$level" openroad scripts/handoff_lef.tcl READ_LEF="$out/$level/$level.lef" READ_CELL=$level \
    READ_TECH_LEF="$TECH_LEF" READ_PINS="$readback/pins_lef_$level.txt"
done

# Each level's netlist with its SPEF of every corner. The top links the
# partition by its timing view of the same corner.
for corner in $corners; do
  libs_name=LIBS_$corner
  session "netlist_tfb_channel_$corner" sta scripts/handoff_design.tcl READ_TOP=tfb_channel \
    READ_LIBS="${!libs_name}" READ_NETLISTS="$channel/tfb_channel.v" READ_SPEF="$channel/tfb_channel_$corner.spef" \
    READ_PINS="$readback/pins_netlist_tfb_channel.txt"
  session "netlist_tfb_core_$corner" sta scripts/handoff_design.tcl READ_TOP=tfb_core \
    READ_LIBS="${!libs_name} $channel/tfb_channel_$corner.lib" READ_NETLISTS="$core/tfb_core.v" \
    READ_INSTANCES="$instances" READ_PARTITION=tfb_channel READ_SPEF="$core/tfb_core_$corner.spef" \
    READ_PINS="$readback/pins_netlist_tfb_core.txt"
done

# Both netlists linked flat, with each instance under the partition's SPEF
session flat_slow sta scripts/handoff_design.tcl READ_TOP=tfb_core READ_LIBS="$LIBS_slow" \
  READ_NETLISTS="$channel/tfb_channel.v $core/tfb_core.v" READ_INSTANCES="$instances" READ_PARTITION=tfb_channel \
  READ_SPEF="$core/tfb_core_slow.spef" READ_INSTANCE_SPEF="$channel/tfb_channel_slow.spef"

# Each SDC on its level's netlist, the top's with the partition's folder
# here as its views
for sdc in $SDC_FILES; do
  mode=$(basename "$sdc" .sdc)
  case $mode in
    tfb_channel*)
      session "sdc_$mode" sta scripts/handoff_design.tcl READ_TOP=tfb_channel READ_LIBS="$LIBS_slow" \
        READ_NETLISTS="$channel/tfb_channel.v" READ_SDC="$constraints/$(basename "$sdc")"
      ;;
    *)
      session "sdc_$mode" sta scripts/handoff_design.tcl READ_TOP=tfb_core \
        READ_LIBS="$LIBS_slow $channel/tfb_channel_slow.lib" READ_NETLISTS="$core/tfb_core.v" \
        READ_SDC="$constraints/$(basename "$sdc")" CHANNEL_VIEWS="$channel"
      ;;
  esac
done

# PINS
# Every Liberty view, the LEF and the netlist of a level name the same pins.
for level in tfb_channel tfb_core; do
  for list in "$readback"/pins_liberty_"$level"_*.txt "$readback/pins_netlist_$level.txt"; do
    if [ ! -f "$list" ] || [ ! -f "$readback/pins_lef_$level.txt" ]; then
      continue
    fi
    if diff -q "$readback/pins_lef_$level.txt" "$list" > /dev/null; then
      echo "PASS $level: $(basename "$list" .txt) names the LEF's $(wc -l < "$list") pins"
    else
      failed=$((failed + 1))
      echo "FAIL $level: $(basename "$list" .txt) and the LEF name different pins"
      diff "$readback/pins_lef_$level.txt" "$list" | head -5 || true
    fi
  done
done

# The pin tables of the integration notes against the top's LEF
if python3 scripts/handoff_pins.py --check "$NOTES" "$CORE_VIEWS_DIR/tfb_core.lef" "$CHANNEL_VIEWS_DIR/tfb_channel.lef"; then
  echo "PASS notes: the pin tables match the LEF"
else
  failed=$((failed + 1))
  echo "FAIL notes: the pin tables are not those of the LEF, so run make handoff-pins"
fi

# SPARE-CELL LISTS
# Each level's list names exactly the spare instances of its netlist, and the
# notes' list is both levels' lists in one.
for level in tfb_channel tfb_core; do
  awk -F, -v level=$level 'NR > 1 { print ($1 == level ? "" : "level " $1 " of ") $3 " " $2 }' \
    "$out/$level/${level}_spare_cells.csv" | sort > "$readback/spares_list_$level.txt"
  sed -n -E 's/^\s*([A-Za-z0-9_]+)\s+(spare_m[0-9]+_[a-z0-9]+_[0-9]+)\s*\(.*$/\1 \2/p' "$out/$level/$level.v" \
    | sort > "$readback/spares_netlist_$level.txt"
  if [ ! -s "$readback/spares_netlist_$level.txt" ]; then
    failed=$((failed + 1))
    echo "FAIL $level: the netlist holds no spare cell"
  elif diff -q "$readback/spares_netlist_$level.txt" "$readback/spares_list_$level.txt" > /dev/null; then
    echo "PASS $level: the spare-cell list names the netlist's $(wc -l < "$readback/spares_list_$level.txt") spare cells"
  else
    failed=$((failed + 1))
    echo "FAIL $level: the spare-cell list and the netlist name different spare cells"
    diff "$readback/spares_netlist_$level.txt" "$readback/spares_list_$level.txt" | head -5 || true
  fi
done
if awk 'NR == 1 || FNR > 1' "$channel/tfb_channel_spare_cells.csv" "$core/tfb_core_spare_cells.csv" \
    | cmp -s - "$out/$(basename "$SPARE_LIST")"; then
  echo "PASS notes: the spare-cell list is both levels' lists"
else
  failed=$((failed + 1))
  echo "FAIL notes: the spare-cell list is not both levels' lists, so run make handoff-spares"
fi

if [ "$failed" -gt 0 ]; then
  echo "FAIL handoff: $failed checks failed, so no manifest was written"
  exit 1
fi

# MANIFEST
(cd "$out" && find . -type f ! -name 'manifest.txt*' -printf '%P\n' | sort | xargs sha256sum) > "$out/manifest.txt.partial"
mv "$out/manifest.txt.partial" "$out/manifest.txt"
echo "PASS handoff: $(wc -l < "$out/manifest.txt") files in $out/manifest.txt"
