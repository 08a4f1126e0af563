# CONNECTIONS OF THE DATABASE
# One line for each master pin, instance and signal pin, in the database's
# own names, for the cone comparison. Positions are cell centres in microns.
proc write_connections {file_name} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set out [open $file_name w]

  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        puts $out "master $name [$mterm getName] [$mterm getIoType]"
      }
    }
  }

  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      puts $out "port [$bterm getName] [$bterm getIoType] [$net getName]"
    }
  }

  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    puts $out "inst [$inst getName] [[$inst getMaster] getName] $x $y [$inst getPlacementStatus]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        puts $out "pin [[$iterm getMTerm] getName] [$net getName]"
      }
    }
  }
  close $out
}

# ARRIVALS
# The latest arrival at the driver of each net, in ns, from the timing
# session that is loaded.
proc write_arrivals {file_name} {
  set out [open $file_name w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        continue
      }
      set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      if {abs($arrival) < 1e10} {
        puts $out "arrival [$net getName] [format %.3f $arrival]"
      }
    }
  }
  close $out
}
