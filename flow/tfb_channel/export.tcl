set results $::env(RESULTS_DIR)
set out $::env(PLACE_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# DESIGN AT THE SLOW CORNER
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $results/3_3_place_gp.odb
read_sdc constraints/tfb_channel.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# EXPORT
write_def $out/tfb_channel.def
write_verilog $out/tfb_channel.v

# TIMING
report_checks -path_delay max -group_path_count 30 -sort_by_slack -fields {slew cap fanout} -digits 3 > $out/worst_paths.txt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end -digits 3 > $out/worst_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

report_worst_slack -max -digits 3 > $out/timing_summary.txt
report_tns -digits 3 >> $out/timing_summary.txt
