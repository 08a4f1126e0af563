# The antenna rules count the gates and drivers inside a partition or an
# SRAM only as far as its abstract states them, and the kit's own deck
# passes a driver that only a higher metal joins. A diode therefore goes
# beside each input of a partition or an SRAM and beside each gate that a
# partition drives, before the router sees the nets. A diode for a
# partition input on a top-facing edge stands where the rows nearest that
# pin begin, level with it, and one for an input on the north or south edge
# stands in the corridor beside it.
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

proc add_diode {block master iterm x y {orient R0}} {
  set diode [odb::dbInst_create $block $master [$block makeNewInstName antenna_]]
  set net [$iterm getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
  $diode setOrient $orient
  $diode setLocation [expr {round($x)}] [expr {round($y)}]
  $diode setPlacementStatus PLACED
  $diode setDoNotTouch 1
  return $diode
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

# SRAM INPUTS
# An SRAM's LEF states only part of its own wire from an input pin to its
# gates, which a measure of the GDS counts in full, so each input of each
# SRAM gets a diode too, inputs tied to a constant included, and the top's
# wire into the pin then counts from the lowest metal on. The diodes
# stand in the row of the SRAM's keep-out that runs along its pin edge,
# so that the SRAM's own drivers and loads keep their places: each as near
# its pin as a free site allows, placed firm. The keep-out gives up that
# row, of which the diodes take just over half.
proc halo_row {block inst} {
  set box [$inst getBBox]
  set pins_low [expr {[$inst getOrient] in {R0 MY}}]
  set best ""
  foreach row [$block getRows] {
    set b [$row getBBox]
    if {[$b xMin] > [$box xMin] || [$b xMax] < [$box xMax]} {
      continue
    }
    if {$pins_low && [$b yMax] <= [$box yMin]} {
      set gap [expr {[$box yMin] - [$b yMax]}]
    } elseif {!$pins_low && [$b yMin] >= [$box yMax]} {
      set gap [expr {[$b yMin] - [$box yMax]}]
    } else {
      continue
    }
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $row $gap]
    }
  }
  return [lindex $best 0]
}

set sram_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "tfb_channel"} {
    continue
  }
  set row [halo_row $block $inst]
  if {$row eq ""} {
    error "Antenna diodes: no row along the pin edge of [$inst getName]"
  }
  set box [$inst getBBox]
  set row_box [$row getBBox]
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if {[$b xMin] > [$box xMin] || [$b xMax] < [$box xMax]
        || [$b yMin] >= [$row_box yMax] || [$b yMax] <= [$row_box yMin]} {
      continue
    }
    set lower [$b yMin]
    set upper [$b yMax]
    if {[$row_box yMax] <= [$box yMin]} {
      set lower [$row_box yMax]
    } else {
      set upper [$row_box yMin]
    }
    set soft [$blockage isSoft]
    set edges [list [$b xMin] $lower [$b xMax] $upper]
    odb::dbBlockage_destroy $blockage
    set trimmed [odb::dbBlockage_create $block {*}$edges]
    if {$soft} {
      $trimmed setSoft
    }
  }
  set site [[$row getSite] getWidth]
  set origin [$row_box xMin]
  set first [expr {int(ceil(([$box xMin] - $origin) / double($site)))}]
  set last [expr {int(floor(([$box xMax] - $origin) / double($site))) - $diode_width / $site}]
  set taken [dict create]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $x $iterm]
  }
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin x iterm
    set want [expr {round(($x - $diode_width / 2.0 - $origin) / double($site))}]
    set spot ""
    for {set step 0} {$step <= $last - $first} {incr step} {
      foreach candidate [list [expr {$want - $step}] [expr {$want + $step}]] {
        if {$candidate < $first || $candidate > $last} {
          continue
        }
        set free 1
        for {set k 0} {$k < $diode_width / $site} {incr k} {
          if {[dict exists $taken [expr {$candidate + $k}]]} {
            set free 0
            break
          }
        }
        if {$free} {
          set spot $candidate
          break
        }
      }
      if {$spot ne ""} {
        break
      }
    }
    if {$spot eq ""} {
      error "Antenna diodes: the pin row of [$inst getName] is full"
    }
    for {set k 0} {$k < $diode_width / $site} {incr k} {
      dict set taken [expr {$spot + $k}] 1
    }
    set diode [add_diode $block $diode_master $iterm [expr {$origin + $spot * $site}] [$row_box yMin] \
      [$row getOrient]]
    $diode setPlacementStatus FIRM
    incr sram_inputs
  }
}
puts "Antenna diodes: $sram_inputs beside SRAM inputs"

global_connect
detailed_placement
