source [file join [file dirname [info script]] antennas.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
set block [ord::get_db_block]

# TOP LAYERS
# The buses over the inner partitions climb to TopMetal2 in the channels.
# Both top layers keep their whole capacity, so that the router does not
# send those nets round through the corridors on Metal4 and Metal5.
set_global_routing_layer_adjustment TopMetal1-TopMetal2 0.0

# PARTITION CLOCK BALANCE
# The long branches to the outer partitions run on TopMetal2, whose delay the
# placement estimate overstates, so the balance is made again on a first
# global route: the hub first, where every partition is still late, then
# each branch anew.
set_propagated_clock [all_clocks]
global_route
global_route -start_incremental
estimate_parasitics -global_routing
set added [add_delay clk_core_hub {expr {[tcl::mathfunc::min {*}[lags]]}} -global_routing]
puts "Delay cells added ahead of the top's tree: $added"
foreach name [partition_names] {
  set added [balance_partition $name -global_routing]
  puts "Delay cells ahead of $name: $added"
}
global_route -end_incremental
detailed_placement
estimate_parasitics -global_routing
report_clock_arrivals


# SLEW AHEAD OF THE SRAMS
# A gate that drives an SRAM input passes on the slew of its own inputs, so
# a slow net into it leaves the SRAM pin over its 0.595 ns limit where no
# size of that gate helps. The repair does not see such a net, which is
# inside the cells' own 2.5 ns (an o21ai_1 behind a 494 um net from the
# configuration address logic read 0.652 ns at sign-off). Each net into a
# driver of an SRAM input that is over 0.6 ns on the global route gets a
# buffer after its own driver.
set feeders {}
foreach sram_pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "direction == input"] {
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $sram_pin] -filter "direction == output"] {
    foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      set slew [tcl::mathfunc::max [get_property $input slew_max_rise] [get_property $input slew_max_fall]]
      set net [get_nets -quiet -of_objects $input]
      if {$slew > 0.6 && $net ne "" && [get_full_name $net] ni $feeders} {
        lappend feeders [get_full_name $net]
        puts "SRAM feeder [get_full_name $net] into [get_full_name $input]: [format %.3f $slew] ns"
      }
    }
  }
}
foreach net $feeders {
  insert_buffer -net $net -buffer_cell sg13g2_buf_4
}
puts "Buffers on SRAM feeders: [llength $feeders]"
detailed_placement
estimate_parasitics -global_routing
