set out $::env(ECO_DIR)
source [file join [file dirname [info script]] timing.tcl]
load_design $out/1_logic.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set new_cells [patch_cells $out/patch/plan.txt]

# START PLACES
remove_fillers
set start_places [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
  if {[$inst getName] ni $new_cells} {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
  }
}

# Every start cell stays locked through this stage, in legalization and in
# repair, whose own legalization would move neighbours otherwise. They are
# placed again at the end.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# NEW CELLS
# The placer spreads the new gates over the free sites around their start
# pins, from the places that the patch gave them, with the start cells
# fixed. A site of padding on each side keeps room for the repair. New registers
# and their clock gate stay where the patch put them, in free room as one
# group, and only the legalizer moves them, so that their gated clock
# branch stays short.
set new_registers {}
foreach name $new_cells {
  set inst [$block findInst $name]
  if {[$inst findITerm CLK] ne "NULL"} {
    $inst setPlacementStatus LOCKED
    lappend new_registers $inst
  }
}
global_placement -incremental -density 0.65 -pad_left 1 -pad_right 1
foreach inst $new_registers {
  $inst setPlacementStatus PLACED
}
detailed_placement

start_parasitics $out
file delete $out/place_timing.txt
report_slacks $out/place_timing.txt patched

# CLOCK BRANCH OF THE NEW GATE
# Two leaf buffers of eight registers each, as the tree builder gave the
# other configuration gates, because the kit's fanout limit is eight.
set gate [$block findInst u_regs.u_limit_gate.u_cell]
set branch [[$gate findITerm GCLK] getNet]
set sinks {}
foreach iterm [$branch getITerms] {
  if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
    set box [[$iterm getInst] getBBox]
    lappend sinks [list [$box xMin] [$box yMin] [$iterm getInst]]
  }
}
set sinks [lsort -integer -index 0 [lsort -integer -index 1 $sinks]]
set half [expr {[llength $sinks] / 2}]
set leaf 0
foreach group [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] {
  set pins {}
  set x 0
  set y 0
  foreach sink $group {
    lappend pins "[[lindex $sink 2] getName]/CLK"
    set x [expr {$x + [lindex $sink 0]}]
    set y [expr {$y + [lindex $sink 1]}]
  }
  set x [expr {$x / [llength $group] / double($dbu)}]
  set y [expr {$y / [llength $group] / double($dbu)}]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list $x $y] \
    -buffer_name eco_clkbuf_$leaf -net_name eco_clknet_$leaf
  incr leaf
}
detailed_placement

# REPAIR
# Start cells and the nets that the patch left alone are dont_touch here,
# so that repair acts only on new cells and on nets with new pins.
set touched {}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}
set patched_pins [dict create]
set plan [open $out/patch/plan.txt]
while {[gets $plan line] >= 0} {
  set fields [split $line]
  if {[lindex $fields 0] eq "connect"} {
    dict set touched [lindex $fields 3] 1
    dict set patched_pins "[lindex $fields 1]/[lindex $fields 2]" 1
  }
}
close $plan

# The repair sizes and buffers at the load pin even where the net is held,
# so the endpoints of start registers and macros that the patch did not
# reach are kept out of it by false paths, for this session only.
set kept_out {}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] ||
      ![string match {sg13g2_sdf*} [[$inst getMaster] getName]] && ![string match {sg13g2_slgcp*} [[$inst getMaster] getName]]
      && ![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isInputSignal] && ![string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"
        && ![dict exists $patched_pins $pin_name]} {
      lappend kept_out [get_pins $pin_name]
    }
  }
}
set_false_path -to $kept_out
set_false_path -to [all_outputs]
set held_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
utl::info FLW 960 "repair on [dict size $touched] nets, [llength $held_nets] nets and [llength $held_insts] cells held"

start_parasitics $out
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_pin_swap -skip_cell_moves
repair_timing -hold -hold_margin 0.1 -skip_cell_moves
detailed_placement
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# NAMES
# Cells that the repair added take the patch's prefix too.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name] && $name ni $new_cells && ![string match eco_* $name]} {
    $inst rename eco_$name
  }
}

# START CELLS STAY
set moved 0
set removed 0
set resized 0
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
  } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    utl::warn FLW 961 "$name moved from $place"
    incr moved
  } elseif {[[$inst getMaster] getName] ne [dict get $start_masters $name]} {
    utl::warn FLW 963 "$name resized from [dict get $start_masters $name]"
    incr resized
  }
}
utl::info FLW 962 "start cells moved: $moved, resized: $resized, removed: $removed"
check_placement

report_slacks $out/place_timing.txt "repaired, patched endpoints only:"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/place_electrical.txt
write_db $out/2_1_repair.odb
