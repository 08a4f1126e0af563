# CLOCK
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional mode, so the reset synchronizer and SRAMs work.
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVE AND LOAD
# The timing views are written without the driving cell, so that the top
# does not count the cell twice.
if {![info exists ::tfb_timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.015 [all_outputs]

# PORT BUDGETS
# The budget file holds the revised budgets of the budget table (Port
# budgets of the channel partition, section Budget table), which the top's
# SDCs take as well.
if {[info exists ::env(PROJECT_DIR)]} {
  set constraints_dir $::env(PROJECT_DIR)/constraints
} else {
  set constraints_dir [file dirname [file normalize [info script]]]
}
source $constraints_dir/tfb_channel_budgets.tcl

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

foreach {group direction max min patterns} $tfb_channel_budgets {
  set ports [get_ports $patterns]
  if {$direction eq "in"} {
    set_input_delay {*}$core_clock -max $max $ports
    set_input_delay {*}$core_clock -min $min $ports
  } else {
    set_output_delay {*}$core_clock -max $max $ports
    set_output_delay {*}$core_clock -min $min $ports
  }
}

# RAW RESET
# rst_core_n is asynchronous and only feeds the first stage of the
# two-stage reset synchronizer here, so its paths are bounded rather than
# timed to the clock.
set_max_delay [dict get $tfb_channel_reset_inside func] -ignore_clock_latency -from [get_ports rst_core_n]
# The synchronizer absorbs an edge near the clock edge, so hold is not checked.
set_false_path -hold -from [get_ports rst_core_n]
