set def_file $::env(PLACED_DEF)
set config_file $::env(FLOW_CONFIG)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $def_file

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc result {name pass detail} {
  global failures
  puts [format "%-4s %-24s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
  if {!$pass} {
    incr failures
  }
}

proc um {value} {
  expr {$value / double($::dbu)}
}

# TARGETS
# Utilization counts standard cells without fill, decap and tap cells over
# the core less the SRAMs. After global placement and its electrical repair
# it must lie 1 to 6 points under the 52% of the routed partition, which
# leaves room for the clock tree and the hold repair at the SRAM inputs.
set utilization_range {0.46 0.51}
set halo_x 4.8
set halo_y 7.56
set chain_count 4
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_pin_layer TopMetal1

# FLOW SETTINGS
set settings {}
set config [open $config_file]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*:?=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config
set top_layer [dict get $settings MAX_ROUTING_LAYER]
set bottom_layer [dict get $settings MIN_ROUTING_LAYER]
result routing_layers [expr {$top_layer eq "Metal5" && $bottom_layer eq "Metal2"}] \
  "flow routes signals on $bottom_layer to $top_layer"

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match {*fill*} [$master getName]] && ![string match {*decap*} [$master getName]] \
      && ![string match {*tap*} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
lassign $utilization_range low high
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% (cells %.0f um2, core less SRAMs %.0f um2, target %.0f%% to %.0f%%)" \
    [expr {100 * $utilization}] $cell_area [expr {$core_area - $macro_area}] [expr {100 * $low}] [expr {100 * $high}]]

# SRAM COLUMN
set bad_orient {}
set not_flush {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MX}} {
    lappend bad_orient "[$inst getName]:[$inst getOrient]"
  }
  if {[[$inst getBBox] xMin] - [$core xMin] > 0.5 * $dbu} {
    lappend not_flush [$inst getName]
  }
}
result macro_orientation [expr {[llength $macros] == 4 && ![llength $bad_orient]}] \
  "[llength $macros] SRAMs, pin edges horizontal except: [join $bad_orient]"
result macro_column [expr {![llength $not_flush]}] "flush with the west core edge except: [join $not_flush]"

set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    lappend illegal "[$inst getName] off the 5 nm grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "[$inst getName] not fixed"
  }
  foreach other $macros {
    set o [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$o xMin] && [$box xMin] < [$o xMax] && [$box yMax] > [$o yMin] && [$box yMin] < [$o yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
result macro_legal [expr {![llength $illegal]}] "inside the core, on the grid, fixed, apart; faults: [join $illegal {; }]"

# Each pair faces each other: the upper macro has its pins down (R0), the
# lower one up (MX), with a logic band between them.
proc facing {upper lower} {
  expr {[$upper getOrient] eq "R0" && [$lower getOrient] eq "MX" \
    && [[$upper getBBox] yMin] - [[$lower getBBox] yMax] > 50 * $::dbu}
}
proc sram {pattern} {
  foreach inst $::macros {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no SRAM matches $pattern"
}
result history_band [facing [sram u_history*even*] [sram u_history*odd*]] "history SRAMs face each other across a band"
result phasor_band [facing [sram u_phasor*even*] [sram u_phasor*odd*]] "phasor SRAMs face each other across a band"

# KEEP-OUTS
# No row and no placed cell may lie within the keep-out ring of an SRAM, and
# a placement blockage must cover the ring. Global placement is not legal
# yet, so cells are held to it only once every cell stands on a row.
proc ring {macro} {
  set box [$macro getBBox]
  list [expr {[$box xMin] - round($::halo_x * $::dbu)}] [expr {[$box yMin] - round($::halo_y * $::dbu)}] \
    [expr {[$box xMax] + round($::halo_x * $::dbu)}] [expr {[$box yMax] + round($::halo_y * $::dbu)}]
}
proc overlaps {box ring} {
  lassign $ring x0 y0 x1 y1
  expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

set rows_inside 0
foreach row [$block getRows] {
  foreach macro $macros {
    if {[overlaps [$row getBBox] [ring $macro]]} {
      incr rows_inside
    }
  }
}
set unblocked {}
foreach macro $macros {
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lassign [ring $macro] x0 y0 x1 y1
    if {![$blockage isSoft] && [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend unblocked [$macro getName]
  }
}

set rows_by_y {}
foreach row [$block getRows] {
  dict lappend rows_by_y [[$row getBBox] yMin] [$row getBBox]
}
set off_row 0
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set on_row 0
  if {[dict exists $rows_by_y [$box yMin]]} {
    foreach row_box [dict get $rows_by_y [$box yMin]] {
      if {[$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax]} {
        set on_row 1
      }
    }
  }
  incr off_row [expr {!$on_row}]
  foreach macro $macros {
    if {[overlaps $box [ring $macro]]} {
      incr intruders
    }
  }
}
set legal [expr {$off_row == 0}]
result keep_outs [expr {$rows_inside == 0 && ![llength $unblocked] && (!$legal || $intruders == 0)}] \
  [format "%d rows and %s cells inside the rings of %.2f um beside and %.2f um above and below; unblocked: %s" \
    $rows_inside [expr {$legal ? $intruders : "(not legalized yet)"}] $halo_x $halo_y [join $unblocked]]

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
result placed [expr {$unplaced == 0}] "$unplaced unplaced instances"

# PIN SIDES
set die [$block getDieArea]
set wrong_side {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match adc_* $name]} {
    set side north
  } elseif {[string match dac_* $name]} {
    set side south
  } else {
    set side east
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $signal_layers} {
        lappend wrong_layer "$name:$layer"
      }
      set on_side [dict create \
        north [expr {[$box yMax] == [$die yMax]}] \
        south [expr {[$box yMin] == [$die yMin]}] \
        east [expr {[$box xMax] == [$die xMax]}]]
      if {![dict get $on_side $side]} {
        lappend wrong_side "$name (not $side)"
      }
    }
  }
}
result pin_sides [expr {![llength $wrong_side]}] "ADC north, DAC south, the rest east; off: [lrange $wrong_side 0 9]"
result pin_layers [expr {![llength $wrong_layer]}] "signal pins on Metal1 to Metal5; off: [lrange $wrong_layer 0 9]"

# SUPPLY LAYERS
set supply_pin_layers {}
set grid_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set grid_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
result grid_layers [expr {[lsort [dict keys $grid_layers]] eq {Metal1 Metal5 TopMetal1}}] \
  "grid on [lsort [dict keys $grid_layers]]"
result supply_pins [expr {[dict keys $supply_pin_layers] eq $supply_pin_layer}] \
  "supply pins on [dict keys $supply_pin_layers]"

# SUPPLY CONNECTIONS
# Every supply pin is on VDD or VSS, and each SRAM has vias of both nets on
# its own supply pins. Rails reach the cells only once they are legalized.
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
set unfed {}
foreach macro $macros {
  set box [$macro getBBox]
  foreach name {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] && [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] \
            && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      lappend unfed "[$macro getName]:$name"
    }
  }
}
result supply_connections [expr {![llength $floating] && ![llength $unfed]}] \
  "[llength $floating] supply pins off VDD and VSS [lrange $floating 0 4]; SRAMs without grid vias: [join $unfed]"

# SCAN CHAINS
# Follow each chain from its scan_in port, flop by flop through the scan data
# pins, to the scan_out port it must end on.

# Spare flops with their clock pin on a tie cell are in no chain and are left
# out. A spare flop that is clocked counts like any other flop.
proc tied_clock {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match {sg13g2_tie*} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set scan_flops {}
set plain_flops {}
set tied_spares 0
set clocked_spares {}
foreach inst [$block getInsts] {
  set scan [expr {[$inst findITerm SCD] ne "NULL"}]
  if {!$scan && ![string match {sg13g2_dfrbp*} [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    if {[tied_clock $inst]} {
      incr tied_spares
      continue
    }
    lappend clocked_spares $inst
  }
  if {$scan} {
    lappend scan_flops $inst
  } else {
    lappend plain_flops [$inst getName]
  }
}
result scan_flops [expr {![llength $plain_flops]}] \
  "[llength $scan_flops] scan flops, [llength $plain_flops] plain flops left, $tied_spares spare flops with tied clocks left out"

# Repair may have put buffers and inverter pairs into a chain, so a step
# follows them.
proc scan_step {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend flops $inst
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  list $flops $ports
}

set chained 0
set chain_report {}
set chain_faults {}
set on_chain {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {1} {
    lassign [scan_step $net] flops ports
    if {[llength $flops] != 1 || $length > [llength $scan_flops]} {
      break
    }
    set last [lindex $flops 0]
    dict set on_chain [$last getName] 1
    incr length
    set net [[$last findITerm Q] getNet]
  }
  if {"scan_out\[$chain\]" ni $ports} {
    lappend chain_faults "chain $chain does not end on scan_out\[$chain\]"
  }
  if {$last ne "" && [string match {*sync*.stage1*} [$last getName]]} {
    lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
  }
  incr chained $length
  lappend chain_report $length
}
foreach inst $clocked_spares {
  if {![dict exists $on_chain [$inst getName]]} {
    lappend chain_faults "spare flop [$inst getName] is clocked but on no chain"
  }
}
result scan_chains [expr {![llength $chain_faults] && $chained == [llength $scan_flops]}] \
  "lengths [join $chain_report /] of [llength $scan_flops] flops; [join $chain_faults {; }]"

puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures failing checks"
exit [expr {$failures ? 1 : 0}]
