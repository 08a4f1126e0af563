source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)
set out $::env(PLACE_DIR)

# GLOBAL ROUTE
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
write_guides $out/tfb_core.guide

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $out/timing_global_route.txt
report_tns -digits 3 >> $out/timing_global_route.txt
report_checks -corner slow -path_delay max -group_path_count 10 -format end -digits 3 \
  >> $out/timing_global_route.txt
