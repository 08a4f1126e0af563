set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region_box [lindex [[lindex [$block getRegions] 0] getBoundaries] 0]

# REPEATERS AND DRIVERS OF THE OUTER PARTITIONS
# Each repeater and driver goes to the edge of the top region that faces its
# partition, level with the partition's pin, where the wire over the inner
# partition comes down. Legalization follows.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *_repeater $name]} {
    set wire [[$inst findITerm A] getNet]
  } elseif {[string match *_driver $name]} {
    set wire [[$inst findITerm X] getNet]
  } else {
    continue
  }
  foreach iterm [$wire getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "tfb_channel"} {
      set partition_pin $iterm
    }
  }
  lassign [$partition_pin getAvgXY] found pin_x pin_y
  set width [[$inst getMaster] getWidth]
  if {$pin_x < [$region_box xMin]} {
    set edge_x [expr {[$region_box xMin] + $width}]
  } else {
    set edge_x [expr {[$region_box xMax] - 2 * $width}]
  }
  $inst setLocation $edge_x $pin_y
  incr moved
}
puts "Repeaters and drivers moved to the top region's edge: $moved"

# The fence that held the top's logic in its region is lifted, so that the
# repair buffers to come can go wherever their wires need them.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] scan_stitch.tcl]

source [file join $::env(PROJECT_DIR) flow spare_cells.tcl]
