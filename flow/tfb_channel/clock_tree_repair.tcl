# CONSTRAINTS BEHIND THE TREE
# The flow's constraints file is no longer named at this step, so the path
# comes from the configuration.
set ::clock_tree_built 1
read_sdc $::env(CHANNEL_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SETUP AND HOLD
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# REPORTS
source [file join [file dirname [info script]] sram_inputs.tcl]
report_sram_inputs $::env(REPORTS_DIR)/4_sram_inputs.rpt
report_worst_slack -max -digits 3 > $::env(REPORTS_DIR)/4_timing.rpt
report_tns -digits 3 >> $::env(REPORTS_DIR)/4_timing.rpt
report_worst_slack -min -digits 3 >> $::env(REPORTS_DIR)/4_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS_DIR)/4_timing.rpt
