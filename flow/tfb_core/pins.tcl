set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lly [expr {[$die yMin] / double($dbu)}]
set die_ury [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

proc on_grid {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc partition_iterm {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "tfb_channel"} {
      return $iterm
    }
  }
  error "port [$bterm getName] does not reach a partition pin"
}

# ADC AND DAC PORTS
# Each port lands straight above or below the partition pin that it feeds,
# so that the wire only crosses the corridor. A partition pin on a horizontal
# layer is met on Metal4 instead.
set placed {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(adc|dac)\d} $name]} {
    continue
  }
  set iterm [partition_iterm $bterm]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  if {[$layer getDirection] ne "VERTICAL"} {
    set layer [$tech findLayer Metal4]
  }
  set width [expr {[$layer getWidth] / double($dbu)}]
  set y [expr {[string match adc* $name] ? $die_ury : $die_lly}]
  place_pin -pin_name $name -layer [$layer getName] -location [list [on_grid $x 0.48] $y] \
    -pin_size [list $width 1.0] -force_to_die_boundary
  lappend placed $name
}

# WEST EDGE
# The register port takes the northern part and the test pins the southern
# part, with the clocks and resets between them at mid-height.
proc place_west_pins {names from to} {
  set die [[ord::get_db_block] getDieArea]
  set x [expr {[$die xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set step [expr {($to - $from) / double([llength $names])}]
  set y [expr {$from + $step / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer Metal3 -location [list $x [on_grid $y 0.42]] \
      -pin_size {1.0 0.2} -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}

set register_port {}
set clocks {}
set test {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in $placed} {
    continue
  } elseif {[string match ahb_* $name]} {
    lappend register_port $name
  } elseif {[regexp {^(clk|rst)_} $name]} {
    lappend clocks $name
  } elseif {[regexp {^(scan|test)_} $name]} {
    lappend test $name
  } else {
    error "no edge planned for port $name"
  }
}
set middle [expr {($core_lly + $core_ury) / 2.0}]
place_west_pins [lreverse $register_port] [expr {$middle + 40}] [expr {$core_ury - 10}]
place_west_pins $clocks [expr {$middle - 20}] [expr {$middle + 20}]
place_west_pins $test [expr {$core_lly + 10}] [expr {$middle - 40}]
