source [file join [file dirname [info script]] clock_balance.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PARTITION CLOCK BALANCE
# Where every partition is late, delay cells go ahead of the top's hub. Then
# each early partition gets delay cells ahead of its own driver. The branches
# are balanced again on the global routes.
set added [add_delay clk_core_hub {expr {[tcl::mathfunc::min {*}[lags]]}} -placement]
puts "Delay cells ahead of the top's tree: $added"
foreach name [partition_names] {
  set added [balance_partition $name -placement]
  puts "Delay cells ahead of $name: $added"
}
report_clock_arrivals

# The port budgets count from the registers' mean clock arrival, which only
# exists once the tree is built, so the constraints are read again now.
set ::clock_tree_built 1
source $::env(TOP_CONSTRAINTS)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement
