# CLOCK
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizer and disables the SRAMs.
set_case_analysis 1 [get_ports test_mode]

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
  if {[dict exists $tfb_channel_shift_budgets $group]} {
    lassign [dict get $tfb_channel_shift_budgets $group] max min
  }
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
# With the synchronizer bypassed, rst_core_n clears every register directly.
# It is held inactive while the chains shift, so its paths are bounded
# across the partition rather than timed to the clock.
set_max_delay [dict get $tfb_channel_reset_inside shift] -ignore_clock_latency -from [get_ports rst_core_n]
# The tester releases the reset with a whole shift period to spare, so removal is not checked.
set_false_path -hold -from [get_ports rst_core_n]
