# GLOBAL ROUTE
# The hook adds the input diodes and sets the layer adjustments right before
# the route, so that placement keeps the estimate it was made with.
export PRE_GLOBAL_ROUTE_TCL = $(CHANNEL_FLOW_DIR)/before_global_route.tcl

# FILL
# Plain fill cells only, because the kit's decap cells break its Metal1
# spacing rule (M1.b) beside some neighbours.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
