# FIRST PLACEMENT
# The pins are fixed, so the flow's own first placement is skipped. A plain
# placement here gives the flip-flops the positions that the chains follow.
global_placement -density [place_density_with_lb_addon]

# CHAIN ORDER
# One serpentine over the partition in strips 20 rows high, starting at the
# north-east corner, cut into four chains of equal length.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chains 4
set strip [expr {20 * 3.78 * $dbu}]

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [expr {int(([[$block getDieArea] yMax] - $y) / $strip)}]
  set key [expr {$row % 2 ? $x : -$x}]
  lappend flops [list $row $key $inst]
}
set order [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $flops]] { lindex $entry 2 }]

# A chain must not end on the first stage of a synchronizer, whose output
# would then reach a port outside its own clock domain.
proc first_stage {inst} {
  string match {*sync*.stage1*} [$inst getName]
}

# STITCH
set total [llength $order]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $chains - 1}]
  set members [lrange $order $start $end]
  set last [llength $members]
  while {[first_stage [lindex $members [incr last -1]]]} {}
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $members {
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
  }

  # The RTL ties the scan output low. Its tie cell goes if nothing else uses it.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }

  utl::info FLW 911 "scan chain $chain holds [llength $members] flip-flops"
  set start [expr {$end + 1}]
}
