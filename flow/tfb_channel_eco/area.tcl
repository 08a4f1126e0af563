set out $::env(ECO_DIR)
source [file join [file dirname [info script]] timing.tcl]
load_design $out/2_1_repair.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
start_parasitics $out

# ROOM IN THE WINDOW
# The cell area over the core less the SRAMs, as the utilization check
# measures it, against the top of the window less a reserve for the diodes
# that the route may add.
set upper 0.525
set reserve 40.0
set rows [$block getRows]
set box [[lindex $rows 0] getBBox]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
foreach row $rows {
  set box [$row getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set free [expr {($x1 - $x0) * ($y1 - $y0) / double($dbu) / $dbu}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set free [expr {$free - $area}]
  } elseif {[string match CORE* [$master getType]] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set excess [expr {$cell_area - ($upper * $free - $reserve)}]
utl::info FLW 980 [format "cell area %.0f um2, %.2f%% of %.0f um2; %.0f um2 to recover" \
  $cell_area [expr {100 * $cell_area / $free}] $free $excess]

# SMALLER SIZES FOR START CELLS WITH SLACK
# A start cell takes the next smaller size of its own kind in place, where
# its output keeps a wide setup margin at both corners. Clock, hold, tie and
# register cells keep their size. The smaller cell sits at the same origin,
# so no cell moves, and its nets are routed again.
set margin_before 1.5
set margin_after 1.0
set start_cells [dict create]
set connections [open $out/patch/start.txt]
while {[gets $connections line] >= 0} {
  if {[string match "inst *" $line]} {
    dict set start_cells [lindex [split $line] 1] [lindex [split $line] 2]
  }
}
close $connections

set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $master || [$inst isDoNotTouch]
      || ![regexp {^(sg13g2_(?:buf|inv|and\d|or\d|nand\d|nor\d|a21oi|a21o|o21ai|a22oi|xor2|xnor2))_(\d+)$} $master -> kind drive]
      || $drive == 1} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else { continue } }] 0]
  if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} {
    continue
  }
  set pin [get_pins "$name/[[$output getMTerm] getName]"]
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack < $margin_before} {
    continue
  }
  set smaller ""
  foreach size {8 4 2 1} {
    if {$size < $drive && [$db findMaster ${kind}_$size] ne "NULL"} {
      set smaller ${kind}_$size
      break
    }
  }
  if {$smaller ne ""} {
    set saved [expr {([[$inst getMaster] getWidth] - [[$db findMaster $smaller] getWidth]) * [[$inst getMaster] getHeight] / double($dbu) / $dbu}]
    lappend candidates [list $saved $slack $name $master $smaller $pin]
  }
}

set recovered 0.0
set resized {}
foreach candidate [lsort -real -decreasing -index 0 [lsort -real -decreasing -index 1 $candidates]] {
  if {$recovered >= $excess} {
    break
  }
  lassign $candidate saved slack name master smaller pin
  replace_cell $name $smaller
  if {[get_property $pin slack_max] < $margin_after} {
    replace_cell $name $master
    continue
  }
  set recovered [expr {$recovered + $saved}]
  lappend resized $name $master
}

# Limits: a size that breaks a slew or load limit goes back.
with_output_to_variable violations { report_check_types -max_slew -max_capacitance -violators }
set kept 0
foreach {name master} $resized {
  set inst [$block findInst $name]
  set touched [list $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        lappend touched [[$load getInst] getName]
      }
    }
  }
  if {[llength [lmap cell $touched { if {[string first "$cell/" $violations] >= 0} { set cell } else { continue } }]]} {
    set recovered [expr {$recovered - [expr {([[$inst getMaster] getWidth] - [[$db findMaster $master] getWidth])}] * [[$inst getMaster] getHeight] / double($dbu) / $dbu}]
    replace_cell $name $master
  } else {
    incr kept
  }
}
utl::info FLW 981 [format "%d start cells one size smaller, %.0f um2 recovered" $kept $recovered]

report_slacks $out/place_timing.txt "after area recovery:"
write_db $out/2_place.odb
