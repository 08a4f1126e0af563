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
# Revised budgets of the budget table (Port budgets of the channel
# partition, section Budget table): the worst instance's delay outside the
# partition in flat timing plus 0.3 ns.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

proc budget_inputs {clock max min patterns} {
  set ports [get_ports $patterns]
  set_input_delay {*}$clock -max $max $ports
  set_input_delay {*}$clock -min $min $ports
}
proc budget_outputs {clock max min patterns} {
  set ports [get_ports $patterns]
  set_output_delay {*}$clock -max $max $ports
  set_output_delay {*}$clock -min $min $ports
}

budget_inputs $core_clock 5.25 0.0 {adc_data[*] adc_valid adc_turn adc_phase}
budget_outputs $core_clock 4.85 0.0 {dac_kick[*] dac_valid dac_phase}
budget_inputs $core_clock 1.55 0.0 {cfg_valid}
budget_inputs $core_clock 3.8 0.0 {cfg_gain[*] cfg_excite cfg_witness}
budget_inputs $core_clock 2.4 0.0 {osc_load osc_freq[*]}
budget_inputs $core_clock 5.55 0.0 {reg_sel reg_wr reg_rd reg_addr[*] reg_wdata[*]}
budget_inputs $core_clock 5.0 0.0 {chan_id[*]}
budget_inputs $core_clock 6.25 0.0 {scan_en test_mode scan_in[*]}
budget_outputs $core_clock 1.35 -0.1 {bunch_valid bunch_turn bunch_slot[*]}
budget_outputs $core_clock 1.7 -0.1 {wph_valid wph_turn wph_i[*] wph_q[*]}
budget_outputs $core_clock 1.35 -0.1 {reg_ack reg_rdata[*]}
budget_outputs $core_clock 1.45 -0.1 {chan_ready}
budget_outputs $core_clock 5.3 -0.1 {scan_out[*]}

# RAW RESET
# rst_core_n is asynchronous and only clears the two-stage reset
# synchronizer here, so its paths are bounded rather than timed to the clock.
set_max_delay 2.0 -ignore_clock_latency -from [get_ports rst_core_n]
# The synchronizer absorbs a release near the clock edge, so removal is not checked.
set_false_path -hold -from [get_ports rst_core_n]
