# Sign-off's antenna check found two partition inputs at 1.14 and 1.26 times
# the Metal3 limit where the flow's own check had found none, so the repair
# runs once more with 30% of the ratio kept in hand, and the router mends
# the nets that it changed.
repair_antennas -ratio_margin 30
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1

# Then every gate still over half its limit gets a diode beside it, cells
# on paths under 0.2 ns of setup slack on the extracted wires are sized up,
# and the antenna margin is taken again on the nets that this moved.
source [file join [file dirname [info script]] antenna_margin.tcl]
source [file join [file dirname [info script]] routed_timing.tcl]
antenna_margin "after the route"
routed_setup_round 0.2
antenna_margin "after the setup round"
