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
