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
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

set adc_inputs [get_ports {adc_data[*] adc_valid adc_turn adc_phase}]
set_input_delay {*}$core_clock -max 3.6 $adc_inputs
set_input_delay {*}$core_clock -min 0.0 $adc_inputs

set dac_outputs [get_ports {dac_kick[*] dac_valid dac_phase}]
set_output_delay {*}$core_clock -max 4.05 $dac_outputs
set_output_delay {*}$core_clock -min 0.0 $dac_outputs

set top_inputs [get_ports {cfg_valid cfg_gain[*] cfg_excite cfg_witness osc_load osc_freq[*] \
  reg_sel reg_wr reg_rd reg_addr[*] reg_wdata[*] chan_id[*] scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_clock -max 5.0 $top_inputs
set_input_delay {*}$core_clock -min 0.0 $top_inputs

set top_outputs [get_ports {bunch_valid bunch_turn bunch_slot[*] wph_valid wph_turn wph_i[*] wph_q[*] \
  reg_ack reg_rdata[*] chan_ready scan_out[*]}]
set_output_delay {*}$core_clock -max 5.0 $top_outputs
set_output_delay {*}$core_clock -min -0.1 $top_outputs

# RAW RESET
# rst_core_n is asynchronous and only clears the two-stage reset
# synchronizer here, so its paths are bounded rather than timed to the clock.
set_max_delay 2.0 -ignore_clock_latency -from [get_ports rst_core_n]
# The synchronizer absorbs a release near the clock edge, so removal is not checked.
set_false_path -hold -from [get_ports rst_core_n]
