# A partition's registers see its clock pin's arrival plus the insertion delay
# that its slow view states, and that sum should match the mean arrival at the
# top's registers. Delay cells go ahead of a trunk buffer until it does. Each
# cell is kept only if it does not overshoot by more than the tolerance, and
# the largest that fits is tried first.
source [file join [file dirname [info script]] clock_arrival.tcl]
set ::balance_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}
set ::balance_tolerance 0.04
set ::partition_insertion [partition_insertion slow]

proc partition_lag {name} {
  set mean [lindex [register_arrivals clk_core slow] 0]
  return [expr {[rising_arrival [get_pins $name/clk_core] slow] + $::partition_insertion - $mean}]
}

proc partition_names {} {
  lsort [lmap cell [get_cells -filter "ref_name == tfb_channel" *] {get_name $cell}]
}

proc lags {} {
  lmap name [partition_names] {partition_lag $name}
}

proc remove_delay {inst} {
  set block [ord::get_db_block]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Delay cells go ahead of the buffer driver_name until the shortfall that the
# script measure returns is within the tolerance. The trunk's dont_touch is
# lifted meanwhile, since the insertion would refuse it.
proc add_delay {driver_name measure parasitics} {
  set block [ord::get_db_block]
  set driver [$block findInst $driver_name]
  lassign [$driver getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set feed [[$driver findITerm A] getNet]
  $driver setDoNotTouch 0
  $feed setDoNotTouch 0
  set kept {}
  set needed [eval $measure]
  while {$needed > $::balance_tolerance} {
    set fitted 0
    foreach cell $::balance_cells {
      set sta_inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $driver_name/A] \
        -location $location -buffer_name ${driver_name}_delay -net_name ${driver_name}_delayed]
      set inst [$block findInst [get_full_name $sta_inst]]
      update_parasitics $parasitics
      set after [eval $measure]
      if {$after >= -$::balance_tolerance} {
        lappend kept $inst
        set needed $after
        set fitted 1
        break
      }
      remove_delay $inst
      update_parasitics $parasitics
    }
    if {!$fitted} {
      break
    }
  }
  foreach inst [concat $driver $kept] {
    $inst setDoNotTouch 1
    [[$inst findITerm A] getNet] setDoNotTouch 1
  }
  return [llength $kept]
}

# Delay cells that stand ahead of the buffer driver_name are taken out again.
proc remove_delays {driver_name} {
  set block [ord::get_db_block]
  set driver [$block findInst $driver_name]
  set delays [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] ${driver_name}_delay*]
  $driver setDoNotTouch 0
  foreach name $delays {
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    [[$inst findITerm A] getNet] setDoNotTouch 0
    [[$inst findITerm X] getNet] setDoNotTouch 0
  }
  foreach name $delays {
    remove_delay [$block findInst $name]
  }
  set feed [[$driver findITerm A] getNet]
  $feed setDoNotTouch 1
  $driver setDoNotTouch 1
  return [llength $delays]
}

proc balance_partition {name parasitics} {
  remove_delays clk_core_$name
  update_parasitics $parasitics
  return [add_delay clk_core_$name [list expr "-\[partition_lag $name\]"] $parasitics]
}

# On global routes a changed net is routed again before it is measured.
proc update_parasitics {parasitics} {
  if {$parasitics eq "-global_routing"} {
    global_route -end_incremental
    global_route -start_incremental
  }
  estimate_parasitics $parasitics
}
