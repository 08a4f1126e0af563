# Sign-off's antenna check found two partition inputs at 1.14 and 1.26 times
# the Metal3 limit where the flow's own check had found none, so the repair
# runs once more with 30% of the ratio kept in hand, and the router mends
# the nets that it changed.
repair_antennas -ratio_margin 30
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
