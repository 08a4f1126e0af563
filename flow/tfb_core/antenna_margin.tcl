# ANTENNA MARGIN ON THE DETAILED ROUTE
# The layout tool's antenna check takes each wire's area from its width and
# length and each gate's area from the cells' LEF. Measured on the GDS, with
# every shape in full and the gates as drawn, one net's ratio read about a
# quarter higher. The repair before this pass keeps 30% in hand only on the
# nets that it changes, and a later route can take a net back above that.
#
# So every gate whose cumulative ratio on some metal is above half its limit
# gets a diode beside it, the nets that changed are routed again, and the
# check runs anew on the new routes, since the router moves other nets
# aside and can take their gates over the mark. A gate with a diode beside
# it counts the diode from the lowest metal on. Most gates over the mark
# after a round lie on nets that the router moved aside, and their number
# falls by two thirds or more a round. The pass repeats up to eight rounds
# and stops the flow if a gate is still over half its limit after them.
set ::antenna_fraction 0.5
set ::antenna_rounds 8
set ::antenna_report [file join $::env(REPORTS_DIR) 5_route_antenna_margin.rpt]
file delete $::antenna_report

# The worst fraction of the limit of each gate pin, from the tool's report
# of one net: {pin fraction layer ratio limit} for each pin over the mark,
# and the worst fraction of all pins of the net.
proc antenna_pins_over {net mark} {
  with_output_to_variable text {
    check_antennas -net [$net getName] -verbose
  }
  set over {}
  set worst 0.0
  set pin ""
  set layer ""
  set ratio ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      continue
    } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} {
      continue
    } elseif {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> ratio]} {
      continue
    } elseif {[regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> limit]} {
      if {$limit > 0 && $ratio ne ""} {
        set fraction [expr {$ratio / $limit}]
        set worst [expr {max($worst, $fraction)}]
        if {$fraction > $mark} {
          lappend over [list $pin $fraction $layer $ratio $limit]
        }
      }
    }
  }
  return [list $worst $over]
}

# Every gate pin over the mark, at most once each, with its worst layer.
proc antenna_scan {mark} {
  set block [ord::get_db_block]
  set found [dict create]
  set worst 0.0
  set worst_pin ""
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    lassign [antenna_pins_over $net $mark] net_worst over
    foreach entry $over {
      lassign $entry pin fraction
      if {![dict exists $found $pin] || [lindex [dict get $found $pin] 1] < $fraction} {
        dict set found $pin [linsert $entry 0 $net]
      }
    }
    if {$net_worst > $worst} {
      set worst $net_worst
      set worst_pin [$net getName]
    }
  }
  return [list $worst $worst_pin $found]
}

# A diode beside the cell of the pin, on its left, level with it; the
# legalization that follows moves only the new diodes.
proc antenna_diode_beside {iterm} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set diode [odb::dbInst_create $block $master [$block makeNewInstName antenna_margin_]]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
  if {[[$inst getMaster] isBlock]} {
    # beside a macro's pin, just outside its edge and the cells' keep-out
    lassign [$iterm getAvgXY] found x y
    set box [$inst getBBox]
    set clear [expr {round(($::env(SRAM_HALO) + 1) * [$block getDbUnitsPerMicron])}]
    set edges [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
      [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
    switch [lindex [lsort -stride 2 -real -index 0 $edges] 1] {
      west {set x [expr {[$box xMin] - $clear - [$master getWidth]}]}
      east {set x [expr {[$box xMax] + $clear}]}
      south {set y [expr {[$box yMin] - $clear - [$master getHeight]}]}
      north {set y [expr {[$box yMax] + $clear}]}
    }
  } else {
    lassign [$inst getLocation] x y
    set x [expr {$x - [$master getWidth]}]
    $diode setOrient [$inst getOrient]
  }
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  $diode setDoNotTouch 1
  return $diode
}

proc antenna_iterm {net pin} {
  foreach iterm [$net getITerms] {
    if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" eq $pin} {
      return $iterm
    }
  }
  return ""
}

proc antenna_margin {when} {
  set report [open $::antenna_report a]
  puts $report "Gates over [expr {round($::antenna_fraction * 100)}]% of their antenna limit on the detailed route, by round ($when)"
  set total 0
  for {set round 1} {1} {incr round} {
    lassign [antenna_scan $::antenna_fraction] worst worst_net found
    puts $report "round $round: [dict size $found] gates over the mark, worst [format %.3f $worst] of the limit on $worst_net"
    puts "Antenna margin, round $round: [dict size $found] gates over [expr {round($::antenna_fraction * 100)}]% of the limit, worst [format %.3f $worst] on $worst_net"
    if {[dict size $found] == 0} {
      break
    }
    if {$round > $::antenna_rounds} {
      dict for {pin entry} $found {
        lassign $entry net - fraction layer ratio limit
        puts $report "  over: $pin [$net getName] $layer [format %.2f $ratio] of $limit"
      }
      close $report
      error "Antenna margin: [dict size $found] gates still over [expr {round($::antenna_fraction * 100)}]% of their limit after $::antenna_rounds rounds (see $::antenna_report)"
    }

    # DIODES AND THE ROUTE OF THE NETS THAT CHANGED
    global_route -start_incremental
    set diodes {}
    set nets {}
    dict for {pin entry} $found {
      lassign $entry net - fraction layer ratio limit
      set iterm [antenna_iterm $net $pin]
      if {$iterm eq ""} {
        close $report
        error "Antenna margin: pin $pin is not on net [$net getName]"
      }
      puts $report "  diode: $pin [$net getName] $layer [format %.2f $ratio] of $limit"
      lappend diodes [antenna_diode_beside $iterm]
      if {$net ni $nets} {
        lappend nets $net
      }
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $diodes} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
    incr total [llength $diodes]
    puts $report "  $total diodes so far, [llength $nets] nets routed again"
  }
  puts $report "diodes added: $total"
  close $report
  puts "Antenna margin: $total diodes beside gates, every gate within [expr {round($::antenna_fraction * 100)}]% of its limit"
}
