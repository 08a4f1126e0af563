set out $::env(ECO_DIR)
source [file join [file dirname [info script]] timing.tcl]
load_design $out/2_place.odb
set block [ord::get_db_block]

# LAYERS
# As the partition's global route set them
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# CHANGED NETS
# Every net on a cell that the patch or the repair added or resized, and
# every net that the patch connected or disconnected. Their old wires go,
# and the incremental route gives them new guides.
set start_cells [dict create]
set connections [open $out/patch/start.txt]
while {[gets $connections line] >= 0} {
  if {[string match "inst *" $line]} {
    dict set start_cells [lindex [split $line] 1] [lindex [split $line] 2]
  }
}
close $connections
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne [[$inst getMaster] getName]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
}
set plan [open $out/patch/plan.txt]
while {[gets $plan line] >= 0} {
  set fields [split $line]
  if {[lindex $fields 0] eq "connect"} {
    set net [$block findNet [lindex $fields 3]]
  } elseif {[lindex $fields 0] eq "disconnect"} {
    set net [[[$block findInst [lindex $fields 1]] findITerm [lindex $fields 2]] getNet]
  } else {
    continue
  }
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set changed [$net getName] $net
  }
}
close $plan

# GLOBAL ROUTE
global_route -start_incremental
set destroyed 0
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -end_incremental
utl::info FLW 970 "[dict size $changed] changed nets, $destroyed old wires removed"
set report [open $out/route_nets.txt w]
puts $report [join [lsort [dict keys $changed]] "\n"]
close $report

# Judged here first, on the global routes
estimate_parasitics -global_routing
file delete $out/route_timing.txt
report_slacks $out/route_timing.txt global_route

# ANTENNAS
# Start cells are locked wherever diodes are legalized, so that none moves.
proc place_diodes {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$::block getInsts] {
    if {[$inst getMaster] eq [[ord::get_db] findMaster sg13g2_antennanp] && ![dict exists $::start_cells [$inst getName]]
        && ![string match eco_* [$inst getName]]} {
      $inst rename eco_[$inst getName]
    }
  }
}
place_diodes

# DETAILED ROUTE
# The router keeps the sound wires of the unchanged nets and routes the
# rest. Rerouted long nets can break the antenna rule again, so the check
# and the route are repeated until the rule holds.
detailed_route -output_drc $out/route_drc.rpt -verbose 1
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $out/route_antenna_$round.rpt]
  utl::info FLW 971 "antenna round $round: $violations violations"
  if {$violations == 0} {
    break
  }
  place_diodes
  detailed_route -output_drc $out/route_drc.rpt -verbose 1
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $out/3_route.odb
