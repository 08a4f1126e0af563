.PHONY: top-floorplan top-place top-congestion top-picture top-early

STAMPS ?= build/stamps
TOP := build/tfb_core
TOP_WORK := $(abspath $(TOP)/orfs)
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/tfb_core/base
TOP_CONFIG := $(abspath flow/tfb_core/config.mk)
TOP_SCRIPTS := $(TOP_CONFIG) $(sort $(wildcard flow/tfb_core/*.tcl))
TOP_SDC := constraints/tfb_core.sdc

# The partition's abstract and timing views come from its own flow.
TOP_CHANNEL_VIEWS ?= $(abspath build/tfb_channel/views)
TOP_VIEW_FILES = $(wildcard $(TOP_CHANNEL_VIEWS)/tfb_channel.lef $(TOP_CHANNEL_VIEWS)/tfb_channel_*.lib)
TOP_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) CHANNEL_VIEWS=$(TOP_CHANNEL_VIEWS) NUM_CORES=4

# TOP FLOOR PLAN
top-floorplan: $(TOP)/floorplan.done

$(STAMPS)/top-floorplan.sha: FORCE
	$(call content_stamp,$(TOP)/synth/tfb_core.v $(TOP_SDC) $(TOP_SCRIPTS) $(TOP_VIEW_FILES))

$(TOP)/floorplan.done: $(STAMPS)/top-floorplan.sha $(TOP)/synth/tfb_core.v
	rm -rf $(TOP_WORK)
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP)/synth/tfb_core.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan
	touch $@

# TOP PLACEMENT
# Global placement, port buffers, scan stitching, electrical repair and
# legal placement. The placed DEF and the slow-corner reports land in place/.
top-place: $(TOP)/place/tfb_core.def

$(TOP)/place/tfb_core.def: $(TOP)/floorplan.done
	$(TOP_FLOW) do-place
	@mkdir -p $(@D)
	PLACE_DIR=$(abspath $(@D)) $(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/tfb_core/export.tcl) \
	  RUN_LOG_NAME_STEM=export > $(@D)/export.log 2>&1 || (tail -20 $(@D)/export.log; exit 1)
	@cat $(@D)/timing_summary.txt

# CONGESTION
# A global route of the placed design, to size the corridors. The report
# lists the crowded gcells, and the guides give the use of each layer.
top-congestion: $(TOP)/place/congestion.rpt

$(TOP)/place/congestion.rpt: $(TOP)/place/tfb_core.def flow/tfb_core/congestion.tcl
	PLACE_DIR=$(abspath $(@D)) $(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/tfb_core/congestion.tcl) \
	  RUN_LOG_NAME_STEM=congestion > $(@D)/congestion.log 2>&1 || (tail -20 $(@D)/congestion.log; exit 1)
	@grep -A12 'Final congestion report' $(@D)/congestion.log || true
	@head -2 $(@D)/timing_global_route.txt

# PICTURE
SRAM_LEF_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
TOP_PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(SRAM_LEF_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $(SRAM_LEF_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(TOP_CHANNEL_VIEWS)/tfb_channel.lef

top-picture: $(TOP)/floorplan.png

$(TOP)/floorplan.png: $(TOP)/place/tfb_core.def flow/tfb_core/picture.tcl
	PICTURE_LEFS="$(TOP_PICTURE_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/tfb_core/picture.tcl > $(TOP)/picture.log 2>&1

# EARLY SIGN-OFF
top-early: $(TOP)/place/tfb_core.def
	signoff run signoff/tfb_core.toml --early $< --out build/signoff_early_top
