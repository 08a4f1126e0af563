source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set out $::env(PLACE_DIR)

# EXPORT
write_def $out/tfb_core.def
write_verilog $out/tfb_core.v

# TIMING AT THE SLOW CORNER
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -digits 3 > $out/worst_paths.txt
report_checks -corner slow -path_delay max -group_path_count 300 -format end -digits 3 \
  > $out/worst_endpoints.txt
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == tfb_channel" *]]
report_checks -corner slow -path_delay max -through $partition_pins -group_path_count 400 \
  -format end -digits 3 > $out/boundary_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_worst_slack -max -digits 3 > $out/timing_summary.txt
report_tns -digits 3 >> $out/timing_summary.txt

# AREA
report_design_area >> $out/timing_summary.txt
