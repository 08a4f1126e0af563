source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
source [file join [file dirname [info script]] clock_arrival.tcl]
set out $::env(REPORT_DIR)
set_propagated_clock [all_clocks]

# PARASITICS
# Placement estimates before routing, the routes' own wires after it.
if {$::env(REPORT_STAGE) eq "4_cts"} {
  estimate_parasitics -placement
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/tfb_core.spef
  read_spef $out/tfb_core.spef
}

# SUMMARY
# Worst slack and total negative slack over both corners.
set summary [open $out/summary.txt w]
foreach side {max min} {
  with_output_to_variable worst [list report_worst_slack -$side -digits 3]
  with_output_to_variable total [list report_tns -$side -digits 3]
  puts $summary "[string trim $worst], [string trim $total]"
}
report_clock_arrivals $summary
with_output_to_variable area report_design_area
puts $summary [string trim $area]
close $summary

# PATHS AND LIMITS
foreach corner {slow fast} {
  report_checks -scene $corner -path_delay max -group_path_count 20 -fields {slew cap fanout} \
    -digits 3 > $out/setup_$corner.txt
  report_checks -scene $corner -path_delay min -group_path_count 20 -fields {slew cap fanout} \
    -digits 3 > $out/hold_$corner.txt
}
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == tfb_channel" *]]
report_checks -scene slow -path_delay max -through $partition_pins -group_path_count 400 \
  -format end -digits 3 > $out/boundary_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $out/electrical.txt
report_clock_skew -digits 3 > $out/clock_skew.txt
