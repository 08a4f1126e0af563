# The antenna rules count the gates and drivers inside a partition only as
# far as its abstract states them, and the kit's own deck passes a driver
# that only a higher metal joins. A diode therefore goes beside each
# partition input and beside each gate that a partition drives, before the
# router sees the nets. A diode for an input on a top-facing edge stands
# where the rows nearest that pin begin, level with it, and one for an input
# on the north or south edge stands in the corridor beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]

# Row pieces by height, for the nearest site level with a pin
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc nearest_row_x {x y rows} {
  set best ""
  foreach row $rows {
    lassign $row left bottom right top
    if {$y < $bottom || $y > $top} {
      continue
    }
    set candidate [expr {min(max($x, $left), $right)}]
    if {$best eq "" || abs($candidate - $x) < abs($best - $x)} {
      set best $candidate
    }
  }
  return $best
}

proc add_diode {block master iterm x y} {
  set diode [odb::dbInst_create $block $master [$block makeNewInstName antenna_]]
  set net [$iterm getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
  $diode setLocation [expr {round($x)}] [expr {round($y)}]
  $diode setPlacementStatus PLACED
  $diode setDoNotTouch 1
}

set inputs 0
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tfb_channel"} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    lassign [$iterm getAvgXY] found x y

    # PARTITION INPUTS
    if {[$iterm isInputSignal]} {
      if {$x - [$box xMin] < $dbu || [$box xMax] - $x < $dbu} {
        set x [nearest_row_x $x $y $rows]
      } elseif {$y - [$box yMin] < $dbu} {
        set y [expr {[$box yMin] - 2 * $diode_width}]
      } else {
        set y [expr {[$box yMax] + $diode_width}]
      }
      add_diode $block $diode_master $iterm $x $y
      incr inputs
      continue
    }

    # GATES DRIVEN BY A PARTITION
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne "tfb_channel"} {
        lassign [[$load getInst] getLocation] load_x load_y
        add_diode $block $diode_master $load [expr {$load_x - $diode_width}] $load_y
        incr gates
      }
    }
  }
}
puts "Antenna diodes: $inputs beside partition inputs, $gates beside gates that partitions drive"

global_connect
detailed_placement
