# CLOCKS
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_fabric -period 20.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.6 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fabric]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional mode, so the reset synchronizers and SRAMs work.
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# ADC AND DAC PORTS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

set adc_inputs [get_ports {adc*_data[*] adc*_valid adc*_turn adc*_phase}]
set_input_delay {*}$core_clock -max 3.3 $adc_inputs
set_input_delay {*}$core_clock -min 0.0 $adc_inputs

set dac_outputs [get_ports {dac*_kick[*] dac*_valid dac*_phase}]
set_output_delay {*}$core_clock -max 3.75 $dac_outputs
set_output_delay {*}$core_clock -min 0.0 $dac_outputs

# REGISTER PORT
set fabric_clock [at_mean_arrival clk_fabric]

set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready rst_fabric_n}]
set_input_delay {*}$fabric_clock -max 11.0 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0.0 $ahb_inputs

set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric_clock -max 11.0 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0.0 $ahb_outputs

# TEST PORTS
# Chain 3 holds the clk_fabric registers, every other chain clk_core ones.
# Scan data is blocked at every scan flop in functional mode, but the scan
# outputs still follow the last flop of each chain and keep a budget.
set core_chains [lmap bit {0 1 2 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19} { format {%s[%d]} scan_in $bit }]
set test_inputs [get_ports [concat scan_en test_mode $core_chains]]
set_input_delay {*}$core_clock -max 2.0 $test_inputs
set_input_delay {*}$core_clock -min 0.0 $test_inputs
set_input_delay {*}$fabric_clock -max 2.0 [get_ports {scan_in[3]}]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports {scan_in[3]}]

set core_scan_outputs [get_ports [lmap bit {0 1 2 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19} { format {%s[%d]} scan_out $bit }]]
set_output_delay {*}$core_clock -max 2.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_output_delay {*}$fabric_clock -max 2.0 [get_ports {scan_out[3]}]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports {scan_out[3]}]

# PARTITION PINS
# Every pin of each instance is held to the partition's budget (Port budgets
# of the channel partition, section Budget table). The top times a partition
# by its view, whose check at a pin includes the partition's own delays
# behind it. A path through a pin may therefore take the pin's budget plus
# the partition's share of the cycle behind it, which the partition's views
# folder gives for each mode, late from the slow corner and early from the
# fast one.
if {[info exists ::env(PROJECT_DIR)]} {
  set constraints_dir $::env(PROJECT_DIR)/constraints
} else {
  set constraints_dir [file dirname [file normalize [info script]]]
}
source $constraints_dir/tfb_channel_budgets.tcl
set channel_views [expr {[info exists ::env(CHANNEL_VIEWS)] ? $::env(CHANNEL_VIEWS) : "build/tfb_channel/views"}]
set share_files [list $channel_views/tfb_channel_share_func_slow.tcl $channel_views/tfb_channel_share_func_fast.tcl]
if {[file exists $channel_views/tfb_channel_slow.lib] && ![get_property [get_cells u_chan0] is_hierarchical]} {
  foreach file $share_files {
    if {![file exists $file]} {
      error "the partition's views have no pin shares ($file)"
    }
    source $file
  }
  # The pins of these groups are wired to the core's own ports, and chan_id
  # is tied here.
  set port_groups {adc dac test_in scan_out}
  set tied_groups {chan_id}
  foreach instance {u_chan0 u_chan1 u_chan2 u_chan3} {
    foreach {group direction max min patterns} $tfb_channel_budgets {
      if {$group in $tied_groups} {
        continue
      }
      foreach pattern $patterns {
        foreach pin [get_pins -quiet $instance/$pattern] {
          regsub {^[^/]*/} [get_full_name $pin] {} port
          if {![info exists tfb_channel_share_late($port)] || ![info exists tfb_channel_share_early($port)]} {
            continue
          }
          set late [expr {$max + $tfb_channel_share_late($port)}]
          set early [expr {$min + $tfb_channel_share_early($port)}]
          if {$direction eq "in"} {
            # Budget plus the partition's share, to the pin
            set_max_delay $late -to $pin
            set_min_delay $early -to $pin
          } elseif {$group ni $port_groups} {
            # Budget plus the partition's share, through the pin to the top's registers
            set_max_delay $late -through $pin -to [get_clocks clk_core]
            set_min_delay $early -through $pin -to [get_clocks clk_core]
          } else {
            # A path to a port loses the latency of the port's reference pin
            # under a path delay, so these count from the partition's clock
            # pin without latencies: budget plus clock to output.
            set_max_delay [expr {$max + $tfb_channel_output_late($port)}] -ignore_clock_latency -through $pin -to [get_clocks clk_core]
            # Budget plus the partition's earliest clock to output
            set_min_delay [expr {$min + $tfb_channel_output_early($port)}] -ignore_clock_latency -through $pin -to [get_clocks clk_core]
          }
        }
      }
    }
  }
} else {
  # Before the partition has views it is a black box without arcs, and its
  # pins have no paths to hold. Flat timing reads it as its netlist and
  # compares each instance's figures with the budgets instead.
  puts "tfb_core: the partition is not timed by its views here, so its pins keep no budget in this SDC"
}

# RAW RESET
# rst_core_n is asynchronous. It runs along the strip to each partition's
# pin and to the top's own two-stage synchronizer, so its paths are bounded
# rather than timed to the clock.
set_max_delay [dict get $tfb_channel_reset_top func] -ignore_clock_latency -from [get_ports rst_core_n]
# The synchronizers absorb an edge near the clock edge, so hold is not checked.
set_false_path -hold -from [get_ports rst_core_n]

# CLOCK CROSSINGS
# The register port hands requests to the core through a four-phase
# handshake. Address, data and direction are held while a request is open,
# so each crossing is bounded to less than one core cycle rather than timed.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# The acknowledge, its read data and core ready return the same way.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Hold across the two clocks has no meaning. The first stage of each
# handshake synchronizer may go metastable, and the qualified buses are held
# for two cycles of the capturing clock or more before their request or
# acknowledge is seen there.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
