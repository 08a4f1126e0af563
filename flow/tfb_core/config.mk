export DESIGN_NAME = tfb_core
export DESIGN_NICKNAME = tfb_core
export PLATFORM = ihp-sg13g2

TFB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TFB_FLOW = $(TFB_ROOT)/flow/tfb_core
# The SDCs find the partition's budget file from here
export PROJECT_DIR := $(TFB_ROOT)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

# Abstract and timing views of the hardened partition
export CHANNEL_VIEWS ?= $(TFB_ROOT)/build/tfb_channel/views

# SYNTHESIS
export SYNTH_NETLIST_FILES ?= $(TFB_ROOT)/build/tfb_core/synth/tfb_core.v
export SDC_FILE ?= $(TFB_ROOT)/constraints/tfb_core.sdc

# LIBRARIES
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef) \
                         $(CHANNEL_VIEWS)/tfb_channel.lef
export CORNERS = slow fast
export LAYER_PARASITICS_FILE = $(TFB_FLOW)/parasitics.tcl
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
                        $(CHANNEL_VIEWS)/tfb_channel_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
                        $(CHANNEL_VIEWS)/tfb_channel_fast.lib

# FLOORPLAN
export WEST_STRIP_WIDTH = 19.2
export CHANNEL_GAP = 28.8
export TOP_REGION_WIDTH = 950.4
export NORTH_CORRIDOR_HEIGHT = 49.14
export SOUTH_CORRIDOR_HEIGHT = 34.02
export CONFIG_BAND_HEIGHT = 120
export SRAM_HALO = 10
export MACRO_PLACE_HALO = 0 0
export RING_MARGIN = 40
export MAKE_TRACKS = $(TFB_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(TFB_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export PRE_FLOORPLAN_TCL = $(TFB_FLOW)/die.tcl
export POST_FLOORPLAN_TCL = $(TFB_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TFB_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(TFB_FLOW)/pins.tcl
export TAPCELL_TCL = $(TFB_FLOW)/rows.tcl
export PDN_TCL = $(TFB_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TFB_FLOW)/ring_keepout.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
# Spare modules over every row, corridors and west strip included
# (flow/spare_cells.tcl)
export SPARE_PITCH = 150
export SPARE_REACH = 100
export PRE_GLOBAL_PLACE_TCL = $(TFB_FLOW)/boundary_wires.tcl
export POST_GLOBAL_PLACE_TCL = $(TFB_FLOW)/after_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TFB_FLOW)/place_repair.tcl

# CLOCK TREE
# The flow's own repair after the tree is skipped: the hook reads the
# constraints again once the tree exists and repairs setup and hold then.
# Leaves drive 8 pins at most, the kit's fanout limit.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15
export PRE_CTS_TCL = $(TFB_FLOW)/clock_trunk.tcl
export POST_CTS_TCL = $(TFB_FLOW)/after_clock_tree.tcl
export TOP_CONSTRAINTS = $(TFB_ROOT)/constraints/tfb_core.sdc

# REPAIR MARGINS
# Setup keeps 0.3 ns for the detailed routes and sign-off's extraction:
# with 0.2 ns the bridge's read-data mux came out 0.124 ns positive on the
# flow's routed wires and 0.005 ns short at sign-off. Sign-off's fast
# corner, with the minimum RC, read hold at the SRAM data inputs 0.14 ns
# below the flow's extraction, so hold is repaired with 0.2 ns in hand.
export SETUP_SLACK_MARGIN = 0.3
export HOLD_SLACK_MARGIN = 0.2
# Electrical repair keeps 10% under the limits, as in the partition: the
# configuration SRAMs' address pins, driven by an o21ai_1 over 14 um of
# wire, read 0.605 and 0.629 ns of slew at sign-off against 0.595 ns.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(TFB_FLOW)/before_global_route.tcl

# DETAILED ROUTE AND FILL
export POST_DETAIL_ROUTE_TCL = $(TFB_FLOW)/after_detailed_route.tcl
# Filler cells only, since the kit's decap cells break M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# GDS
# The partition's own layout goes into the top's GDS, so that its cell there
# equals the partition's GDS.
export CHANNEL_GDS ?= $(TFB_ROOT)/build/tfb_channel/final/tfb_channel.gds
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds) $(CHANNEL_GDS)
