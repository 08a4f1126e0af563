set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region_box [lindex [[lindex [$block getRegions] 0] getBoundaries] 0]

# REPEATERS OF THE OUTER PARTITIONS
# Each repeater goes to the edge of the top region that faces its partition,
# level with the partition's pin, where the wire over the inner partition
# comes down. Legalization follows.
set moved 0
foreach inst [$block getInsts] {
  if {![string match *_repeater [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set source $iterm
    }
  }
  lassign [$source getAvgXY] found pin_x pin_y
  set width [[$inst getMaster] getWidth]
  if {$pin_x < [$region_box xMin]} {
    set edge_x [expr {[$region_box xMin] + $width}]
  } else {
    set edge_x [expr {[$region_box xMax] - 2 * $width}]
  }
  $inst setLocation $edge_x $pin_y
  incr moved
}
puts "Repeaters moved to the top region's edge: $moved"

# The fence that held the top's logic in its region is lifted, so that the
# repair buffers to come can go wherever their wires need them.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] scan_stitch.tcl]
