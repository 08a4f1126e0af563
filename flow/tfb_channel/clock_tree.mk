# ELECTRICAL REPAIR
# Repair before the tree and after the global route keeps 10% under the
# Liberty limits, because the estimates read long nets about that much
# lighter than the extraction at sign-off.
export CAP_MARGIN = 10
export SLEW_MARGIN = 10

# CLOCK TREE
# The kit's Liberty allows a fanout of 8, and that limit holds on the clock
# nets as well.
export CTS_CLUSTER_SIZE = 8

# TIMING REPAIR
# The port delays follow the mean clock arrival, which is known only once
# the tree stands, so the repair after the tree runs in the hook. The hook
# reads the flow's own constraints, in which the scan controls are free.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CHANNEL_FLOW_DIR)/clock_tree_repair.tcl
export CHANNEL_FLOW_SDC = $(PROJECT_DIR)/constraints/tfb_channel_flow.sdc
export HOLD_SLACK_MARGIN = 0.1
