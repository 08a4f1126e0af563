# Rising clock arrival at a pin, midway between early and late, or "" where
# the clock does not reach it.
proc rising_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# The clock tree delay inside the partition, as its slow or fast view states,
# for a clock edge of the given transition at its pin. A view of the placed
# partition has a single figure, a view of the routed one a table.
proc partition_insertion {corner {transition 0.1}} {
  set view [file join $::env(CHANNEL_VIEWS) tfb_channel_$corner.lib]
  set text [read [set channel [open $view]]]
  close $channel
  set at [string first "max_clock_tree_path" $text]
  if {$at < 0} {
    return 0.0
  }
  regexp {cell_rise\((\w+)\)\s*.\s*values\("([^"]+)"\)} [string range $text $at end] -> template values
  set values [split $values ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set at [string first "lu_table_template($template)" $text]
  regexp {index_1\("([^"]+)"\)} [string range $text $at end] -> indexes
  set indexes [split $indexes ,]
  foreach low [lrange $indexes 0 end-1] high [lrange $indexes 1 end] \
    low_value [lrange $values 0 end-1] high_value [lrange $values 1 end] {
    if {$transition <= $high} {
      break
    }
  }
  return [expr {$low_value + ($high_value - $low_value) * ($transition - $low) / ($high - $low)}]
}

# {mean min max count} of the rising arrival at the top's own registers of a
# clock, macros and clock gates left out.
proc register_arrivals {clock corner} {
  set times {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    set time [rising_arrival $pin $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}

# {instance arrival} for each partition's clock pin.
proc partition_arrivals {corner} {
  set found {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == tfb_channel" *] -filter "name == clk_core"] {
    lappend found [list [get_name [get_cells -of_objects $pin]] [rising_arrival $pin $corner]]
  }
  return [lsort -index 0 $found]
}

# Clock tree summary at every corner, with the partitions' registers counted
# by their pin's arrival plus the view's insertion delay.
proc report_clock_arrivals {{channel stdout}} {
  foreach corner [lmap scene [get_scenes] {get_name $scene}] {
    foreach clock {clk_core clk_fabric} {
      lassign [register_arrivals $clock $corner] mean least most count
      puts $channel [format "%-5s %-10s registers %4d  arrival mean %.3f  min %.3f  max %.3f  spread %.3f ns" \
        $corner $clock $count $mean $least $most [expr {$most - $least}]]
    }
    lassign [register_arrivals clk_core $corner] mean
    set insertion [partition_insertion $corner]
    foreach entry [partition_arrivals $corner] {
      lassign $entry name arrival
      puts $channel [format "%-5s %-10s clock pin %.3f  + insertion %.3f = %.3f ns, %+.3f ns from the top's mean" \
        $corner $name $arrival $insertion [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $mean}]]
    }
  }
}
