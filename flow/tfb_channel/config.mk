export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export CHANNEL_FLOW_DIR := $(PROJECT_DIR)/flow/tfb_channel

export DESIGN_NAME = tfb_channel
export DESIGN_NICKNAME = tfb_channel
export PLATFORM = ihp-sg13g2
export NUM_CORES = 4

# SYNTHESIS
# The netlist comes from the project's own synthesis and is copied into the
# results folder before the first stage.
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/tfb_channel/synth/tfb_channel.v
export SDC_FILE = $(PROJECT_DIR)/constraints/tfb_channel.sdc

# MACROS AND CORNERS
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast
export LAYER_PARASITICS_FILE = $(CHANNEL_FLOW_DIR)/parasitics.tcl

# FLOORPLAN
# Synthesis buffers are taken out before placement, which builds its own.
export REMOVE_ABC_BUFFERS = 1
# The outline gives 52% utilization once routed, with the core on the row
# and site grid (3.78 um by 0.48 um). The plan derives the width from the
# routed cell area.
export DIE_AREA = 0 0 1080.48 1050.84
export CORE_AREA = 4.8 3.78 1075.68 1047.06
export MAKE_TRACKS = $(CHANNEL_FLOW_DIR)/tracks.tcl
export FOOTPRINT_TCL = $(CHANNEL_FLOW_DIR)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(CHANNEL_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(CHANNEL_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 4.8 7.56
export SKIP_REPAIR_TIE_FANOUT = 1
export POST_MACRO_PLACE_TCL = $(CHANNEL_FLOW_DIR)/ties.tcl
export TAPCELL_TCL = $(CHANNEL_FLOW_DIR)/rows.tcl
export PDN_TCL = $(CHANNEL_FLOW_DIR)/grid.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CHANNEL_FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(CHANNEL_FLOW_DIR)/global_place_repair.tcl
export PLACE_DENSITY = 0.62
# Spare modules: one for each square of 150 um that holds rows, and more
# where a row point would be over 100 um from every module
# (flow/spare_cells.tcl).
export SPARE_PITCH = 150
export SPARE_REACH = 100
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# LATER STAGES
include $(CHANNEL_FLOW_DIR)/clock_tree.mk
include $(CHANNEL_FLOW_DIR)/route.mk
