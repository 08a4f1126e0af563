proc setting {name} {
  expr {[info exists ::env($name)] ? $::env($name) : ""}
}

proc fail {message} {
  puts "FAIL $::design: $message"
  exit 1
}

set design $::env(READ_TOP)
set instances [setting READ_INSTANCES]

# LINK
foreach liberty $::env(READ_LIBS) {
  read_liberty $liberty
}
foreach netlist $::env(READ_NETLISTS) {
  read_verilog $netlist
}
if {![link_design $design]} {
  fail "the link failed"
}

# A cell that no library or netlist defines is linked as an empty black box.
set unresolved {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
    lappend unresolved "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $unresolved]} {
  fail "[llength $unresolved] cells are unresolved, such as [lrange $unresolved 0 3]"
}
puts "linked $design: [llength [get_cells -hierarchical *]] cells, none unresolved"
set summary [list "[join [lmap netlist $::env(READ_NETLISTS) { file tail $netlist }] { and }] linked"]

# PARTITION INSTANCES
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} {
    fail "no instance $instance"
  }
  if {[get_property $cell ref_name] ne $::env(READ_PARTITION)} {
    fail "$instance is a [get_property $cell ref_name], not a $::env(READ_PARTITION)"
  }
  set open {}
  set pins [get_pins $instance/*]
  foreach pin $pins {
    if {[get_nets -quiet -of_objects $pin] eq ""} {
      lappend open [get_full_name $pin]
    }
  }
  if {[llength $open]} {
    fail "[llength $open] pins of $instance are unconnected, such as [lrange $open 0 3]"
  }
  puts "$instance: $::env(READ_PARTITION), all [llength $pins] pins connected"
}
if {[llength $instances]} {
  lappend summary "[llength $instances] partition instances connected"
}

# PARASITICS
# Each partition instance takes the partition's own extraction under its path.
set spef [setting READ_SPEF]
set instance_spef [setting READ_INSTANCE_SPEF]
if {$spef ne ""} {
  read_spef $spef
  if {$instance_spef ne ""} {
    foreach instance $instances {
      read_spef -path $instance $instance_spef
    }
  }

  # A driver without parasitics counts only where its net has a load, since
  # unused SRAM outputs and unread ports have no wire.
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "the annotation report cannot be read"
  }
  set missing {}
  set partition_nets 0
  set unloaded 0
  set listing 0
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set listing 1
      continue
    }
    if {[regexp {^Found} $line]} {
      set listing 0
    }
    if {!$listing || [string trim $line] eq ""} {
      continue
    }
    set name [string trim $line]
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
      set others 1
    } else {
      set net [get_nets -quiet $name]
      set others 0
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] <= $others} {
      incr unloaded
      continue
    }
    lappend missing $name
    if {$net ne ""} {
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[lsearch -exact $instances [lindex [split [get_full_name $pin] /] 0]] >= 0} {
          incr partition_nets
          break
        }
      }
    }
  }
  if {$partial || [llength $missing]} {
    fail "$partial nets partly and [llength $missing] loaded nets wholly without parasitics\
      ($partition_nets at partition pins), such as [lrange $missing 0 3]"
  }
  puts "parasitics: every loaded net annotated, $unloaded drivers without a load left out"
  lappend summary "[file tail $spef][expr {$instance_spef ne "" ? " and [file tail $instance_spef] under each instance" : ""}] annotated"
}

# CONSTRAINTS
set sdc [setting READ_SDC]
if {$sdc ne ""} {
  if {[catch {read_sdc $sdc} message]} {
    fail "$sdc cannot be read: $message"
  }
  puts "constraints $sdc: clocks [lsort [lmap clock [all_clocks] { get_full_name $clock }]]"
  lappend summary "[file tail $sdc] read"
}

# PORTS
set pin_list [setting READ_PINS]
if {$pin_list ne ""} {
  set file [open $pin_list w]
  puts $file [join [lsort [lmap port [get_ports *] { get_full_name $port }]] \n]
  close $file
}
puts "PASS $design: [join $summary {, }]"
