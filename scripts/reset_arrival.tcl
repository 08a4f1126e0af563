set corner $::env(FLAT_CORNER)
set stages {u_rst_sync u_chan0/u_reset_sync u_chan1/u_reset_sync u_chan2/u_reset_sync u_chan3/u_reset_sync}

foreach name {FLAT_LIBS FLAT_CHANNEL_NETLIST FLAT_TOP_NETLIST FLAT_CHANNEL_SPEF FLAT_TOP_SPEF} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL reset-arrival $corner: $name is not given"
    exit 1
  }
  foreach file $::env($name) {
    if {![file exists $file]} {
      puts "FAIL reset-arrival $corner: $file ($name) is missing"
      exit 1
    }
  }
}

# DESIGN
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_CHANNEL_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design tfb_core]} {
  puts "FAIL reset-arrival $corner: the netlists do not link"
  exit 1
}
read_spef $::env(FLAT_TOP_SPEF)
foreach instance {u_chan0 u_chan1 u_chan2 u_chan3} {
  read_spef -path $instance $::env(FLAT_CHANNEL_SPEF)
}

# CONSTRAINTS
# The clock, its uncertainty and the derate of the functional SDC. That SDC
# bounds the raw reset and takes it out of hold checks, which would leave no
# early path from rst_core_n to report, so it is not read here.
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
foreach file [expr {[info exists ::env(RESET_ARRIVAL_SDC)] ? $::env(RESET_ARRIVAL_SDC) : ""}] {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# The reset reaches the first stage's data pin through the asynchronous
# clear of the flop ahead of it, an arc that the timer leaves out unless told.
set ::sta_preset_clear_arcs_enabled 1

# PATHS
# For each synchronizer, the raw reset's fall at the first stage against
# that stage's setup and hold, and its rise at the flop that keeps the fall
# against that flop's recovery and removal, each as a full report that the
# summary reads.
set ::sta_recovery_removal_checks_enabled 1
foreach stage $stages {
  set data [get_pins -quiet "${stage}.stage1\$_DFF_P_/D"]
  set clock [get_pins -quiet "${stage}.held_n\$_DFF_PN0_/CLK"]
  set clear [get_pins -quiet "${stage}.held_n\$_DFF_PN0_/RESET_B"]
  if {$data eq "" || $clock eq "" || $clear eq ""} {
    puts "FAIL reset-arrival $corner: $stage has no first stage"
    exit 1
  }
  foreach kind {max min} {
    puts "PATH fall $kind $stage"
    report_checks -unconstrained -path_delay $kind -fall_from [get_ports rst_core_n] -to $data -digits 3
    puts "PATH clock $kind $stage"
    report_checks -path_delay $kind -from $clock -to $data -digits 3
    puts "PATH rise $kind $stage"
    report_checks -path_delay $kind -rise_from [get_ports rst_core_n] -to $clear -digits 3
  }
}
puts "END $corner"
