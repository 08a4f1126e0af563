set level $::env(UTIL_LEVEL)
set def_file $::env(UTIL_DEF)
set lower [expr {double($::env(UTIL_MIN))}]
set upper [expr {double($::env(UTIL_MAX))}]

foreach lef $::env(UTIL_LEFS) {
  if {![file exists $lef]} {
    puts "FAIL utilization $level: LEF $lef is missing"
    exit 1
  }
  read_lef $lef
}
if {![file exists $def_file]} {
  puts "FAIL utilization $level: DEF $def_file is missing"
  exit 1
}
read_def $def_file

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# CORE
# The core is the box around every row, so rows cut short beside a macro
# still count as core.
set rows [$block getRows]
if {![llength $rows]} {
  puts "FAIL utilization $level: the DEF has no rows"
  exit 1
}
set core_box [[lindex $rows 0] getBBox]
set x0 [$core_box xMin]
set y0 [$core_box yMin]
set x1 [$core_box xMax]
set y1 [$core_box yMax]
foreach row $rows {
  set box [$row getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set core_area [expr {($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]

# CELLS AND MACROS
# Only the part of a macro inside the core is taken off the core.
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set macro_area [expr {$macro_area + $dx * $dy / $dbu / $dbu}]
    }
    incr macro_count
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  if {![string match CORE* $type]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  incr cell_count
}

if {$unplaced} {
  puts "FAIL utilization $level: $unplaced instances are not placed"
  exit 1
}
set free_area [expr {$core_area - $macro_area}]
if {$free_area <= 0 || $cell_count == 0} {
  puts "FAIL utilization $level: no standard cells or no free core area in $def_file"
  exit 1
}

# RESULT
set percent [expr {100.0 * $cell_area / $free_area}]
set summary [format "%s %.1f%% (%d cells, %.0f um2, over core %.0f um2 less %d macros %.0f um2), limits %.1f%% to %.1f%%, from %s" \
  $level $percent $cell_count $cell_area $core_area $macro_count $macro_area $lower $upper $def_file]
if {$percent > $upper || $percent < $lower} {
  puts "FAIL utilization $summary"
  exit 1
}
puts "PASS utilization $summary"
