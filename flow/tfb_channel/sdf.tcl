set corner $::env(SDF_CORNER)
set layout $::env(SDF_LAYOUT)
set sdf $::env(SDF_FILE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# One corner in each session, so that the file holds that corner's delays alone.
set libraries [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib} \
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib}]
lassign [dict get $libraries $corner] cells memory
read_liberty $platform/lib/$cells
read_liberty $sram/lib/$memory

# ROUTED PARTITION
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $layout.def

# CONSTRAINTS
# Functional mode with the built tree, as sign-off times it.
set ::clock_tree_built 1
read_sdc constraints/tfb_channel.sdc
set_propagated_clock [all_clocks]

# PARASITICS
source [file join [file dirname [info script]] corner_spef.tcl]
read_corner_spef $layout.spef $corner [file dirname $sdf]

# DELAYS
# The timer leaves out the arcs from the asynchronous reset pins unless it
# is told to time them, and the file would then hold no delay for the first
# synchronizer stage's fall. The simulator takes the hierarchy divider of
# the netlist's escaped names.
set ::sta_preset_clear_arcs_enabled 1
write_sdf -divider . -digits 4 $sdf

# DAC WINDOW
# The reset simulation drives its inputs after the mean clock arrival, which
# the input budgets count from, and takes every change of a DAC port between
# the earliest arrival at its pin (early derate included) and the latest
# that the output budget leaves in the period.
set dac_ports [get_ports {dac_kick[*] dac_valid dac_phase}]
set arrivals [lmap path [find_timing_paths -path_delay min -to $dac_ports -group_path_count 100 -endpoint_path_count 1] {
  get_property [lindex [get_property $path points] end] arrival
}]
set latest_arrivals [lmap path [find_timing_paths -path_delay max -to $dac_ports -group_path_count 100 -endpoint_path_count 1] {
  get_property [lindex [get_property $path points] end] arrival
}]
foreach {group direction max min patterns} $tfb_channel_budgets {
  if {$group eq "dac"} {
    set dac_budget $max
  }
}
set period [get_property [get_clocks clk_core] period]

set window [open $::env(SDF_WINDOW) w]
puts $window "clock_mean [format %.4f [mean_clock_arrival clk_core]]"
puts $window "dac_earliest [format %.4f [tcl::mathfunc::min {*}$arrivals]]"
puts $window "dac_latest [format %.4f [expr {$period - $dac_budget}]]"
puts $window "dac_arrival_max [format %.4f [tcl::mathfunc::max {*}$latest_arrivals]]"
close $window
report_clock_latency -digits 4
