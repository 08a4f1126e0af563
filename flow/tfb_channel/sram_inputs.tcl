# SRAM INPUTS
proc sram_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Buffers and delay cells that drive the pin in a chain, counted back to the
# first cell with another function.
proc delay_chain {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      break
    }
    lappend cells $inst
    set net [[$inst findITerm A] getNet]
  }
  return $cells
}

# Every input pin of every SRAM, with its earliest data arrival and hold
# slack at each corner and the cells in front of it.
proc report_sram_inputs {file} {
  set corners [lmap scene [sta::scenes] { $scene name }]

  # EARLIEST ARRIVALS
  set pins {}
  foreach inst [sram_macros] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set timed {}
  foreach corner $corners {
    with_output_to_variable text {
      report_checks -path_delay min -to [get_pins $pins] -scenes $corner \
        -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3
    }
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+/\S+) \(\S+\)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> pin required arrival slack]} {
        dict set timed $pin $corner [list $arrival $slack]
      }
    }
  }

  # DELAY CELLS
  # Only timed pins count, so that the clock tree in front of A_CLK and the
  # tie cells stay out of the figure.
  set chains {}
  set chained {}
  foreach inst [sram_macros] {
    foreach iterm [$inst getITerms] {
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set cells [expr {[dict exists $timed $pin] ? [delay_chain $iterm] : {}}]
        dict set chains $pin [llength $cells]
        foreach cell $cells {
          dict set chained [$cell getName] 1
        }
      }
    }
  }
  set delay_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      incr delay_cells
    }
  }

  # TABLE
  set out [open $file w]
  puts $out [format "%-46s %6s %s" pin cells [join [lmap corner $corners { format "%17s" "$corner arr/slack" }] " "]]
  set worst {}
  foreach pin [lsort -dictionary $pins] {
    set row [format "%-46s %6d" $pin [dict get $chains $pin]]
    foreach corner $corners {
      if {[dict exists $timed $pin $corner]} {
        lassign [dict get $timed $pin $corner] arrival slack
        append row [format " %8.3f %8.3f" $arrival $slack]
        if {![dict exists $worst $corner] || $slack < [dict get $worst $corner]} {
          dict set worst $corner $slack
        }
      } else {
        append row [format " %17s" untimed]
      }
    }
    puts $out $row
  }
  set summary "[llength $pins] SRAM inputs, [dict size $timed] timed; [dict size $chained] buffers and delay cells in front of the timed ones; $delay_cells delay cells in the partition"
  dict for {corner slack} $worst {
    append summary "; worst hold slack $slack ns at $corner"
  }
  puts $out $summary
  close $out
  utl::info FLW 930 $summary
}
