package require json

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set result_file $::env(FLAT_RESULT)
set instances {u_chan0 u_chan1 u_chan2 u_chan3}

proc fail {message} {
  puts "FAIL flat-timing $::corner $::mode: $message"
  exit 1
}

# INPUTS
foreach name {FLAT_LIBS FLAT_CHANNEL_NETLIST FLAT_TOP_NETLIST FLAT_SDC} {
  foreach file $::env($name) {
    if {![file exists $file]} {
      fail "$file ($name) is missing"
    }
  }
}
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set channel_spef [expr {[info exists ::env(FLAT_CHANNEL_SPEF)] ? $::env(FLAT_CHANNEL_SPEF) : ""}]
if {($top_spef eq "") != ($channel_spef eq "")} {
  fail "parasitics of one level only (top '$top_spef', channel '$channel_spef')"
}
set routed [expr {$top_spef ne ""}]

# DESIGN
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_CHANNEL_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design tfb_core]} {
  fail "the netlists do not link"
}
foreach instance $instances {
  if {[get_cells -quiet $instance] eq ""} {
    fail "the top has no instance $instance"
  }
}

# PARASITICS
# Each partition instance takes the partition's own extraction under its
# path. Without a routed layout the wires count as ideal and so do the
# clocks, because a placed netlist has no clock tree.
if {$routed} {
  foreach file [list $top_spef $channel_spef] {
    if {![file exists $file]} {
      fail "$file is missing"
    }
  }
  read_spef $top_spef
  foreach instance $instances {
    read_spef -path $instance $channel_spef
  }
  set ::clock_tree_built 1

  # A driver without parasitics counts only where its net has a load
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "the parasitic annotation report cannot be read"
  }
  set missing {}
  set listing 0
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set listing 1
    } elseif {[regexp {^Found} $line]} {
      set listing 0
    } elseif {$listing && [string trim $line] ne ""} {
      set name [string trim $line]
      set driver [get_pins -quiet $name]
      if {$driver ne ""} {
        set net [get_nets -quiet -of_objects $driver]
        set others 1
      } else {
        set net [get_nets -quiet $name]
        set others 0
      }
      if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] > $others} {
        lappend missing $name
      }
    }
  }
  if {$partial || [llength $missing]} {
    fail "[llength $missing] loaded nets and $partial partly annotated nets lack parasitics, such as [lrange $missing 0 4]"
  }
}

# CONSTRAINTS
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
if {$routed} {
  set_propagated_clock [all_clocks]
}

set result [open $result_file.partial w]
puts $result [join [list run $corner $mode [expr {$routed ? "routed" : "placed"}]] \t]

# SLACK
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts $result [join [list slack $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns] \t]
puts [format "%s %s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" \
  $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns]

# CLOCK ARRIVALS
# The arrival of a register's rising clock edge, midway between early and
# late. Only flip-flops count, so the SRAMs and clock gates stay out.
proc latency {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# The level of a pin: a partition instance, the top, or a port.
proc level_of {pin_name} {
  if {[string first / $pin_name] < 0} {
    return port
  }
  if {[regexp {^(u_chan[0-3])/} $pin_name -> instance]} {
    return $instance
  }
  regsub {/[^/]*$} $pin_name {} instance_name
  if {[string first / $instance_name] < 0} {
    return top
  }
  return other
}

set clock_sum [dict create]
set clock_count [dict create]
if {$routed} {
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match sg13g2_*df* $cell]} {
      continue
    }
    set time [latency $pin]
    if {$time eq ""} {
      continue
    }
    set level [level_of [get_full_name $pin]]
    dict incr clock_count $level
    dict set clock_sum $level [expr {[dict exists $clock_sum $level] ? [dict get $clock_sum $level] + $time : $time}]
  }
}

proc mean_latency {level} {
  if {!$::routed || ![dict exists $::clock_count $level]} {
    return 0.0
  }
  expr {[dict get $::clock_sum $level] / [dict get $::clock_count $level]}
}

# The clock pin of a partition is timed at the first cells inside it.
proc pin_arrival {instance} {
  set earliest ""
  foreach pin [get_pins -quiet -of_objects [get_nets $instance/clk_core]] {
    set name [get_full_name $pin]
    if {[string match $instance/* $name] && [get_property $pin direction] eq "input"
        && ![get_property $pin is_hierarchical]} {
      with_output_to_variable text [list report_arrival -digits 6 $pin]
      if {[regexp {\(\S+ \^\) r ([-0-9.]+):} $text -> early]} {
        set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
      }
    }
  }
  return $earliest
}

if {$routed} {
  if {![dict exists $clock_count top]} {
    fail "no register of the top has a clock arrival"
  }
  puts $result [join [list clock $corner $mode top "" [mean_latency top] [dict get $clock_count top]] \t]
  foreach instance $instances {
    set count [expr {[dict exists $clock_count $instance] ? [dict get $clock_count $instance] : 0}]
    puts $result [join [list clock $corner $mode $instance [pin_arrival $instance] [mean_latency $instance] $count] \t]
  }
}

# BOUNDARY PATHS
# For each partition pin, the worst path through it gives the delay that
# lies outside the partition, in the terms of the partition's budgets. An
# input's figure is its arrival at the first cell inside, from the mean
# clock arrival of the partition's registers. An output's figure is what
# the path needs from the last cell inside up to its capture, setup or hold
# included, moved by the capture register's distance from that mean.
# PORT GROUPS AND BUDGETS
# The groups and budgets come from the partition's budget file, which its
# SDCs and the top's take as well. The raw reset has the top's bound instead.
set budget_file [expr {[info exists ::env(FLAT_BUDGETS)] ? $::env(FLAT_BUDGETS) : "constraints/tfb_channel_budgets.tcl"}]
if {![file exists $budget_file]} {
  fail "the budget file $budget_file is missing"
}
source $budget_file
set groups {}
foreach {group direction max min patterns} $tfb_channel_budgets {
  if {$mode eq "shift" && [dict exists $tfb_channel_shift_budgets $group]} {
    lassign [dict get $tfb_channel_shift_budgets $group] max min
  }
  lappend groups $group $direction $patterns
  puts $result [join [list budget $corner $mode $group $direction $max $min] \t]
}
lappend groups rst_core_n in {rst_core_n}
puts $result [join [list budget $corner $mode rst_core_n bound [dict get $tfb_channel_reset_top $mode] ""] \t]

proc seconds {value} {
  expr {$value * 1e9}
}

proc field {path key} {
  expr {[dict exists $path $key] ? [dict get $path $key] : {}}
}

# The clock arrival at the register that ends a clock path, midway between
# early and late like the means, so that the derates of one analysis side
# do not show as skew.
set register_latency [dict create]
set unparsed 0
proc clock_latency {points} {
  if {!$::routed || [llength $points] < 2} {
    return 0.0
  }
  set name [dict get [lindex $points end] pin]
  if {![dict exists $::register_latency $name]} {
    set time [latency [get_pins $name]]
    if {$time eq ""} {
      incr ::unparsed
      set time [seconds [expr {[dict get [lindex $points end] arrival] - [dict get [lindex $points 0] arrival]}]]
    }
    dict set ::register_latency $name $time
  }
  dict get $::register_latency $name
}

proc crossing {path hier_pin} {
  foreach point [dict get $path source_path] {
    if {[dict exists $point hier_pins] && $hier_pin in [dict get $point hier_pins]} {
      return $point
    }
  }
  return ""
}

foreach instance $instances {
  set partition_mean [mean_latency $instance]
  foreach {group direction patterns} $groups {
    foreach side {max min} {
      set worst ""
      set worst_pin ""
      set worst_skew ""
      set skew_pair ""
      foreach pattern $patterns {
        foreach pin [get_pins -quiet $instance/$pattern] {
          set name [get_full_name $pin]
          with_output_to_variable text [list report_checks -through $pin -path_delay $side -format json -digits 6]

          # Warnings land in the same text, ahead of the report
          set json_start [string first "\{\"checks\"" $text]
          if {$json_start < 0 || [catch {json::json2dict [string range $text $json_start end]} report]
              || ![dict exists $report checks]} {
            incr unparsed
            continue
          }
          if {![llength [dict get $report checks]]} {
            continue
          }
          set path [lindex [dict get $report checks] 0]
          set point [crossing $path $name]
          if {$point eq ""} {
            incr unparsed
            continue
          }

          set at_pin [seconds [dict get $point arrival]]
          if {$group eq "rst_core_n"} {
            set outside $at_pin
          } elseif {$direction eq "in"} {
            set outside [expr {$at_pin - $partition_mean}]
          } else {
            set margin [seconds [dict get $path margin]]
            set capture [clock_latency [field $path target_clock_path]]
            set beyond [expr {[seconds [dict get $path data_arrival_time]] - $at_pin}]
            set outside [expr {$side eq "max" ? $beyond + $margin : $beyond - $margin}]
            set outside [expr {$outside + $partition_mean - $capture}]
          }
          if {$worst eq "" || ($side eq "max" ? $outside > $worst : $outside < $worst)} {
            set worst $outside
            set worst_pin $name
          }

          # Skew between the two registers of a boundary path
          set start [dict get $path startpoint]
          set end [dict get $path endpoint]
          if {$routed && $side eq "max" && "port" ni [list [level_of $start] [level_of $end]]
              && [level_of $start] ne [level_of $end]} {
            set launch [clock_latency [field $path source_clock_path]]
            set capture [clock_latency [field $path target_clock_path]]
            set skew [expr {$capture - $launch}]
            if {$worst_skew eq "" || abs($skew) > abs($worst_skew)} {
              set worst_skew $skew
              set skew_pair [list $start $end]
            }
          }
        }
      }
      if {$worst ne ""} {
        puts $result [join [list boundary $corner $mode $instance $group $direction $side $worst $worst_pin] \t]
      } else {
        puts $result [join [list boundary $corner $mode $instance $group $direction $side "" ""] \t]
      }
      if {$worst_skew ne ""} {
        puts $result [join [list pair $corner $mode $instance $group $worst_skew {*}$skew_pair] \t]
      }
    }
  }
}
puts $result [join [list unparsed $corner $mode $unparsed] \t]
close $result
file rename -force $result_file.partial $result_file
puts "$corner $mode: [expr {$routed ? "routed netlists with parasitics, propagated clocks" : "placed netlists without parasitics, ideal clocks"}]"
