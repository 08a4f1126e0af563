.PHONY: top-floorplan top-place top-congestion top-picture top-early top-cts top-route top-gds top-extra-drc \
  top-views flat-gds top-pictures top-signoff

STAMPS ?= build/stamps
TOP := build/tfb_core
TOP_WORK := $(abspath $(TOP)/orfs)
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/tfb_core/base
TOP_LOGS := $(TOP_WORK)/logs/ihp-sg13g2/tfb_core/base
TOP_CONFIG := $(abspath flow/tfb_core/config.mk)
TOP_SDC := constraints/tfb_core.sdc

# Hooks by the stage that first runs them. The configuration is read by every
# stage, so a change to it redoes the floor plan and all that follows.
TOP_CTS_SCRIPTS := $(addprefix flow/tfb_core/,clock_trunk.tcl clock_arrival.tcl clock_balance.tcl \
  after_clock_tree.tcl)
TOP_ROUTE_SCRIPTS := $(addprefix flow/tfb_core/,before_global_route.tcl antennas.tcl after_detailed_route.tcl \
  antenna_margin.tcl routed_timing.tcl)
TOP_REPORT_SCRIPTS := flow/tfb_core/stage_report.tcl
TOP_SCRIPTS := $(TOP_CONFIG) $(filter-out $(TOP_CTS_SCRIPTS) $(TOP_ROUTE_SCRIPTS) $(TOP_REPORT_SCRIPTS) \
  flow/tfb_core/picture.tcl flow/tfb_core/views.tcl flow/tfb_core/sdf.tcl,$(sort $(wildcard flow/tfb_core/*.tcl))) \
  flow/spare_cells.tcl flow/spare_grid.py

# The partition's abstract and timing views come from its own flow.
TOP_CHANNEL_VIEWS ?= $(abspath build/tfb_channel/views)
TOP_VIEW_FILES = $(wildcard $(TOP_CHANNEL_VIEWS)/tfb_channel.lef $(TOP_CHANNEL_VIEWS)/tfb_channel_*.lib \
  $(TOP_CHANNEL_VIEWS)/tfb_channel_share_*.tcl) constraints/tfb_channel_budgets.tcl
TOP_CHANNEL_GDS := build/tfb_channel/final/tfb_channel.gds
TOP_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) CHANNEL_VIEWS=$(TOP_CHANNEL_VIEWS) NUM_CORES=4

# Slack, clock arrivals and limits of a saved stage, into a folder of its own.
define top_report
	@mkdir -p $(2)
	REPORT_STAGE=$(1) REPORT_DIR=$(abspath $(2)) $(TOP_FLOW) run \
	  RUN_SCRIPT=$(abspath flow/tfb_core/stage_report.tcl) RUN_LOG_NAME_STEM=report_$(1) \
	  > $(2)/report.log 2>&1 || (tail -20 $(2)/report.log; exit 1)
	@cat $(2)/summary.txt
endef

# TOP FLOOR PLAN
top-floorplan: $(TOP)/floorplan.done

$(STAMPS)/top-floorplan.sha: FORCE $(TOP)/synth/tfb_core.v
	$(call content_stamp,$(TOP)/synth/tfb_core.v $(TOP_SDC) $(TOP_SCRIPTS) $(TOP_VIEW_FILES))

# A new floor plan clears the work folder, so the clock tree and the route
# also follow the placement and the tree by date.
$(TOP)/floorplan.done: $(STAMPS)/top-floorplan.sha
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

# CLOCK TREE
# Trunks, the tree, the partition balance and the repairs after it. The
# reports, with placement estimates, land in cts/.
top-cts: $(TOP)/cts.done

$(STAMPS)/top-cts.sha: FORCE $(TOP)/place/tfb_core.def
	$(call content_stamp,$(TOP)/place/tfb_core.def $(TOP_CTS_SCRIPTS))

$(TOP)/cts.done: $(STAMPS)/top-cts.sha $(TOP)/place/tfb_core.def
	rm -f $@
	$(TOP_FLOW) do-cts > $(TOP)/cts.log 2>&1 || (tail -20 $(TOP)/cts.log; exit 1)
	$(call top_report,4_cts,$(TOP)/cts)
	touch $@

# ROUTING
# Antenna diodes, global route with its repairs, detailed route and filler
# cells. The reports, on extracted wires, land in route/.
top-route: $(TOP)/route.done

$(STAMPS)/top-route.sha: FORCE $(TOP)/cts.done
	$(call content_stamp,$(TOP_RESULTS)/4_cts.odb $(TOP_ROUTE_SCRIPTS))

$(TOP)/route.done: $(STAMPS)/top-route.sha $(TOP)/cts.done
	rm -f $@
	$(TOP_FLOW) do-grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  > $(TOP)/route.log 2>&1 || (tail -20 $(TOP)/route.log; exit 1)
	@grep -h 'GRT-9010\|GRT-0096' $(TOP_LOGS)/5_1_grt.log | tail -1
	@echo "router violations: $$(grep -c '^violation type' $(TOP_WORK)/reports/ihp-sg13g2/tfb_core/base/5_route_drc.rpt)"
	$(call top_report,5_route,$(TOP)/route)
	touch $@

# GDS
# The final DEF and netlist, and the top's GDS with the partition's own
# layout in its cell, as the sign-off configuration names them.
top-gds: $(TOP)/final/tfb_core.gds

$(STAMPS)/top-gds.sha: FORCE $(TOP)/route.done
	$(call content_stamp,$(TOP_RESULTS)/5_route.odb $(TOP_CHANNEL_GDS) flow/tfb_core/gds_copy.py)

$(TOP)/final/tfb_core.gds: $(STAMPS)/top-gds.sha $(TOP)/route.done
	rm -rf $(@D)
	$(TOP_FLOW) do-finish do-gds > $(TOP)/gds.log 2>&1 || (tail -20 $(TOP)/gds.log; exit 1)
	@mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.def $(@D)/tfb_core.def
	cp $(TOP_RESULTS)/6_final.v $(@D)/tfb_core.v
	cp $(TOP_RESULTS)/6_final.sdc $(@D)/tfb_core.sdc
	klayout -b -r flow/tfb_core/gds_copy.py -rd source=$(TOP_RESULTS)/6_final.gds -rd target=$@

# HAND-OFF VIEWS
# The top's abstract, its timing view at each corner, each corner in a
# session of its own, and its extracted parasitics, for the chip.
top-views: $(TOP)/views/tfb_core.lef

$(STAMPS)/top-views.sha: FORCE $(TOP)/final/tfb_core.gds
	$(call content_stamp,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef flow/tfb_core/views.tcl \
	  flow/tfb_channel/corner_spef.tcl $(TOP_SDC) $(TOP_VIEW_FILES))

$(TOP)/views/tfb_core.lef: $(STAMPS)/top-views.sha
	rm -rf $(@D)
	@mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.spef $(@D)/tfb_core.spef
	for corner in slow typ fast; do \
	  PROJECT_DIR=$(CURDIR) VIEW_CORNER=$$corner VIEW_DIR=$(@D) VIEW_DB=$(TOP_RESULTS)/6_final.odb VIEW_SDC=$(TOP_SDC) \
	    CHANNEL_VIEWS=$(TOP_CHANNEL_VIEWS) $(LAYOUT_COMMAND) flow/tfb_core/views.tcl > $(@D)/$$corner.log 2>&1 \
	    || { tail -20 $(@D)/$$corner.log; exit 1; }; \
	done

# FLAT GDS
# The partitions' cells are opened into the top cell, so that one cell holds
# both levels down to the kit's cells and SRAMs.
flat-gds: $(TOP)/final/tfb_core_flat.gds

$(STAMPS)/flat-gds.sha: FORCE $(TOP)/final/tfb_core.gds
	$(call content_stamp,$(TOP)/final/tfb_core.gds $(TOP_CHANNEL_GDS) flow/tfb_core/flat_gds.py)

$(TOP)/final/tfb_core_flat.gds: $(STAMPS)/flat-gds.sha
	klayout -b -r flow/tfb_core/flat_gds.py -rd top=$(TOP)/final/tfb_core.gds \
	  -rd partition=$(TOP_CHANNEL_GDS) -rd output=$@ > $(TOP)/flat_gds.log 2>&1 \
	  || (tail -20 $(TOP)/flat_gds.log; exit 1)
	@tail -1 $(TOP)/flat_gds.log

# PICTURES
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

# The routed strip from the flat GDS, for the run records and the README.
top-pictures: runs/tfb_core.png runs/tfb_core_small.png runs/tfb_core_spares.png

# The strip with the top's own spare modules in red
runs/tfb_core_spares.png: $(TOP)/final/tfb_core_flat.gds flow/spare_picture.py
	$(call spare_picture,$<,$(TOP)/final/tfb_core.def,$@,3000,8,Activ.drawing$(comma)TopMetal2.drawing) \
	  > $(TOP)/spare_picture.log 2>&1 || { tail -20 $(TOP)/spare_picture.log; exit 1; }

runs/tfb_core.png: $(TOP)/final/tfb_core_flat.gds flow/tfb_core/strip_picture.py
	klayout -b -r flow/tfb_core/strip_picture.py -rd gds=$< -rd output=$@ -rd width=3000 \
	  > $(TOP)/strip_picture.log 2>&1 || (tail -20 $(TOP)/strip_picture.log; exit 1)

runs/tfb_core_small.png: $(TOP)/final/tfb_core_flat.gds flow/tfb_core/strip_picture.py
	klayout -b -r flow/tfb_core/strip_picture.py -rd gds=$< -rd output=$@ -rd width=1000 \
	  > $(TOP)/strip_picture_small.log 2>&1 || (tail -20 $(TOP)/strip_picture_small.log; exit 1)

# EARLY SIGN-OFF
top-early: $(TOP)/place/tfb_core.def
	signoff run signoff/tfb_core.toml --early $< --out build/signoff_early_top

# SIGN-OFF
# The whole run, redone when the layout, the constraints, the configuration
# or the partition's views change; the verdict is checked on every call.
# Timing alone, between layouts:
#   signoff run signoff/tfb_core.toml --only slack,electrical --out build/signoff_top_timing
top-signoff: $(TOP)/signoff.verdict
	@cat $<
	@grep -q '^SIGNOFF \(PASS\|OPEN\)' $<

$(STAMPS)/top-signoff.sha: FORCE $(TOP)/final/tfb_core.gds
	$(call content_stamp,$(TOP)/final/tfb_core.def $(TOP)/final/tfb_core.gds $(TOP)/synth/tfb_core.v \
	  signoff/tfb_core.toml signoff/tfb_core.limits.toml $(wildcard signoff/pending runs/signoff.csv) \
	  $(TOP_RTL) $(wildcard tb/*.sv) design.json \
	  $(wildcard constraints/tfb_core*.sdc) $(TOP_VIEW_FILES) $(TOP_CHANNEL_GDS))

$(TOP)/signoff.verdict: $(STAMPS)/top-signoff.sha
	signoff run signoff/tfb_core.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_MODE) > $(TOP)/signoff.log 2>&1; tail -1 $(TOP)/signoff.log > $@

# EXTRA DRC RULES
# The whole runs leave the kit's extra rules out at the top (see the
# sign-off configuration). This drc run alone turns them on in a copy of the
# configuration and takes one core, which runs the rules as one deck. The
# deck had not ended after the default 180 minutes on release 2.0's top
# beside other runs (release 1.0's took 55 minutes alone), so the copy
# multiplies every time-out by 8 in place of 3.
top-extra-drc: $(TOP)/signoff.verdict
	@mkdir -p build/signoff_top_extra
	sed -e 's/^extra_rules = false/extra_rules = true/' -e '/^design = /a patience = 8' \
	  signoff/tfb_core.toml > build/signoff_top_extra/tfb_core.toml
	grep -q '^extra_rules = true' build/signoff_top_extra/tfb_core.toml
	grep -q '^patience = 8' build/signoff_top_extra/tfb_core.toml
	signoff run build/signoff_top_extra/tfb_core.toml --only drc -j 1 --out build/signoff_top_extra/run \
	  > build/signoff_top_extra/drc.log 2>&1; status=$$?; tail -4 build/signoff_top_extra/drc.log; exit $$status
