# There are no rows over the partitions, so each clock gets a trunk of its
# own before the tree: a root buffer in the west strip drives TopMetal2 to a
# hub beside the top's registers. For clk_core a second buffer beside the hub
# feeds a driver for each partition's clock pin, at the top region's edge
# that faces that partition. The trunk is dont_touch, so that the tree
# builder keeps it, builds only below the hub and balances the clock gates'
# branches there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc add_buffer {name master input output location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block $output]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  lassign $location x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc centre_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# TOP REGION
# The widest gap between neighbouring partitions holds the top's own logic.
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tfb_channel"} {
    set box [$inst getBBox]
    lappend edges [list [$box xMin] [$box xMax]]
  }
}
set edges [lsort -integer -index 0 $edges]
set widest 0
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  if {[lindex $right 0] - [lindex $left 1] > $widest} {
    set widest [expr {[lindex $right 0] - [lindex $left 1]}]
    set region_west [lindex $left 1]
    set region_east [lindex $right 0]
  }
}
set gap [expr {round($::env(CHANNEL_GAP) * $dbu)}]
set region_west [expr {$region_west + $gap}]
set region_east [expr {$region_east - $gap}]
set root_x [expr {[$core xMin] + round(2.0 * $dbu)}]

# TRUNKS
set trunk_nets {}
foreach clock {clk_core clk_fabric} {
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  lassign [$port getFirstPinLocation] found port_x port_y
  set partition_pins {}
  set top_sinks {}
  foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "tfb_channel"} {
      lappend partition_pins $iterm
    } else {
      lappend top_sinks $iterm
    }
  }

  set trunk [add_buffer ${clock}_root sg13g2_buf_16 $port_net ${clock}_trunk [list $root_x $port_y]]
  set hub [centre_of $top_sinks]
  set top_net [add_buffer ${clock}_hub sg13g2_buf_16 $trunk ${clock}_top $hub]
  move_loads $top_sinks $top_net
  lappend trunk_nets $trunk

  if {![llength $partition_pins]} {
    continue
  }
  set partition_net [add_buffer ${clock}_partitions sg13g2_buf_8 $trunk ${clock}_partition_trunk $hub]
  lappend trunk_nets $partition_net
  foreach iterm $partition_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$pin_x < $region_west ? $region_west + 2 * $dbu : $region_east - 12 * $dbu}]
    set inst_name [[$iterm getInst] getName]
    set branch [add_buffer ${clock}_${inst_name} sg13g2_buf_16 $partition_net ${clock}_${inst_name}_pin \
      [list $x $pin_y]]
    move_loads [list $iterm] $branch
    lappend trunk_nets $branch
  }
}

# Trunk buffers and wires stay as built: no later step resizes or removes them.
foreach net $trunk_nets {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
foreach clock {clk_core clk_fabric} {
  [$block findInst ${clock}_hub] setDoNotTouch 1
}

puts "Clock trunks built with [llength $trunk_nets] nets"
