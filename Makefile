FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk

.DEFAULT_GOAL := channel-place
.PHONY: FORCE synth channel-synth top-synth channel-floorplan channel-place channel-cts \
  channel-grt channel-route channel-gds channel-views channel-picture channel-signoff \
  channel-timing early check-floorplan equivalence ci ci-signoff ci-signoff-channel ci-signoff-top \
  ci-signoff-mutants top-early-synth signoff

STAMPS := build/stamps

# A stage runs again only when the content of its inputs changes. Each stamp
# holds the checksums of a stage's inputs and is rewritten only when they differ.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# SOURCES
COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
CHANNEL_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/channel/*.sv))
TOP_RTL := $(CHANNEL_RTL) $(sort $(wildcard rtl/top/*.sv))

CHANNEL := build/tfb_channel
CHANNEL_WORK := $(abspath $(CHANNEL)/orfs)
CHANNEL_RESULTS := $(CHANNEL_WORK)/results/ihp-sg13g2/tfb_channel/base
CHANNEL_CONFIG := $(abspath flow/tfb_channel/config.mk)
CHANNEL_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CHANNEL_CONFIG) WORK_HOME=$(CHANNEL_WORK)
CHANNEL_SCRIPTS := $(CHANNEL_CONFIG) $(addprefix flow/tfb_channel/,tracks.tcl pins.tcl \
  scan_swap.tcl macros.tcl ties.tcl rows.tcl grid.tcl scan_stitch.tcl global_place_repair.tcl \
  parasitics.tcl export.tcl) flow/spare_cells.tcl flow/spare_grid.py
BUDGETS := constraints/tfb_channel_budgets.tcl
CHANNEL_SDC := constraints/tfb_channel.sdc constraints/tfb_channel_shift.sdc $(BUDGETS)

# SYNTHESIS
synth: channel-synth top-synth
channel-synth: $(CHANNEL)/synth/tfb_channel.v
top-synth: build/tfb_core/synth/tfb_core.v

$(STAMPS)/channel-synth.sha: FORCE
	$(call content_stamp,$(CHANNEL_RTL) constraints/tfb_channel.sdc $(BUDGETS) tools/synth.tcl)

$(CHANNEL)/synth/tfb_channel.v: $(STAMPS)/channel-synth.sha
	rm -rf $(@D)
	@mkdir -p $(@D)
	$(SYNTH_COMMAND) tfb_channel $(@D) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -h 'FLOW-040' $(@D)/synth.log

# The top takes the channel as a black box, with the channel's slow timing
# view once the placed partition has written one.
CHANNEL_VIEW := $(CHANNEL)/views/tfb_channel_slow.lib

$(STAMPS)/top-synth.sha: FORCE
	$(call content_stamp,$(TOP_RTL) constraints/tfb_core.sdc $(BUDGETS) tools/synth.tcl $(wildcard $(CHANNEL_VIEW)))

build/tfb_core/synth/tfb_core.v: $(STAMPS)/top-synth.sha
	rm -rf $(@D)
	@mkdir -p $(@D)
	$(SYNTH_COMMAND) tfb_core $(@D) $(CHANNEL_VIEW) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -h 'FLOW-040' $(@D)/synth.log

# CHANNEL FLOOR PLAN
# The flow starts from the synthesized netlist, so its own synthesis is skipped.
channel-floorplan: $(CHANNEL)/floorplan.done

$(STAMPS)/channel-floorplan.sha: FORCE $(CHANNEL)/synth/tfb_channel.v
	$(call content_stamp,$(CHANNEL)/synth/tfb_channel.v $(CHANNEL_SDC) $(CHANNEL_SCRIPTS))

$(CHANNEL)/floorplan.done: $(STAMPS)/channel-floorplan.sha $(CHANNEL)/synth/tfb_channel.v
	rm -rf $(CHANNEL_WORK) $@
	@mkdir -p $(CHANNEL_RESULTS)
	cp $(CHANNEL)/synth/tfb_channel.v $(CHANNEL_RESULTS)/1_2_yosys.v
	cp constraints/tfb_channel.sdc $(CHANNEL_RESULTS)/1_2_yosys.sdc
	$(CHANNEL_FLOW) do-1_synth do-floorplan
	touch $@

# CHANNEL PLACEMENT
# Through global placement, with the scan chains stitched and the electrical
# repair done. The DEF, the netlist and the slow-corner reports land in place/.
channel-place: $(CHANNEL)/place/tfb_channel.def

$(CHANNEL)/place/tfb_channel.def: $(CHANNEL)/floorplan.done
	rm -rf $(@D)
	$(CHANNEL_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@mkdir -p $(@D)
	RESULTS_DIR=$(CHANNEL_RESULTS) PLACE_DIR=$(abspath $(@D)) $(LAYOUT_COMMAND) \
	  flow/tfb_channel/export.tcl > $(@D)/export.log 2>&1 || (tail -20 $(@D)/export.log; exit 1)
	@cat $(@D)/timing_summary.txt

# CHANNEL CLOCK TREE
# Repair and legal placement, the clock tree, and the setup and hold repair
# behind it at both corners.
CHANNEL_CTS_INPUTS := $(addprefix flow/tfb_channel/,clock_tree.mk clock_tree_repair.tcl \
  sram_inputs.tcl) constraints/tfb_channel_flow.sdc constraints/tfb_channel.sdc $(BUDGETS)

channel-cts: $(CHANNEL_RESULTS)/4_cts.odb

$(STAMPS)/channel-cts.sha: FORCE $(CHANNEL)/place/tfb_channel.def
	$(call content_stamp,$(CHANNEL_RESULTS)/3_3_place_gp.odb $(CHANNEL_CTS_INPUTS))

$(CHANNEL_RESULTS)/4_cts.odb: $(STAMPS)/channel-cts.sha $(CHANNEL)/floorplan.done
	rm -f $@
	$(CHANNEL_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts
	@tail -1 $(CHANNEL_WORK)/reports/ihp-sg13g2/tfb_channel/base/4_sram_inputs.rpt

# CHANNEL ROUTING
# Global route with its repairs and antenna diodes, then detailed route and
# fill cells. channel-grt stops after the global route, where settings are
# judged. Each stage's own database is its target, and each follows a new
# floor plan by date, because the floor plan clears the work folder and a
# stage's inputs may come out the same.
CHANNEL_ROUTE_INPUTS := $(addprefix flow/tfb_channel/,route.mk before_global_route.tcl)

channel-grt: $(CHANNEL_RESULTS)/5_1_grt.odb
channel-route: $(CHANNEL_RESULTS)/5_route.odb

$(STAMPS)/channel-grt.sha: FORCE $(CHANNEL_RESULTS)/4_cts.odb
	$(call content_stamp,$(CHANNEL_RESULTS)/4_cts.odb $(CHANNEL_ROUTE_INPUTS))

$(CHANNEL_RESULTS)/5_1_grt.odb: $(STAMPS)/channel-grt.sha $(CHANNEL)/floorplan.done
	rm -f $@
	$(CHANNEL_FLOW) do-5_1_grt

$(STAMPS)/channel-route.sha: FORCE $(CHANNEL_RESULTS)/5_1_grt.odb
	$(call content_stamp,$(CHANNEL_RESULTS)/5_1_grt.odb $(CHANNEL_ROUTE_INPUTS))

$(CHANNEL_RESULTS)/5_route.odb: $(STAMPS)/channel-route.sha $(CHANNEL)/floorplan.done
	rm -f $@
	$(CHANNEL_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# CHANNEL GDS
# The final report writes the DEF before extraction, and the GDS is streamed
# from that DEF in the results folder, where its technology file finds the
# LEFs. The stream's dates are cleared, so that an unchanged layout keeps its
# checksum, which the top's sign-off matches to this level's run.
CHANNEL_FINAL := $(CHANNEL)/final

channel-gds: $(CHANNEL_FINAL)/tfb_channel.gds

$(STAMPS)/channel-gds.sha: FORCE $(CHANNEL_RESULTS)/5_route.odb
	$(call content_stamp,$(CHANNEL_RESULTS)/5_route.odb $(addprefix flow/tfb_channel/,final_timing.tcl \
	  corner_spef.tcl sram_inputs.tcl gds_dates.py))

$(CHANNEL_FINAL)/tfb_channel.gds: $(STAMPS)/channel-gds.sha $(CHANNEL)/floorplan.done
	rm -rf $(@D)
	$(CHANNEL_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	@mkdir -p $(@D)
	cp $(CHANNEL_RESULTS)/6_final.def $(@D)/tfb_channel.def
	cp $(CHANNEL_RESULTS)/6_final.v $(@D)/tfb_channel.v
	cp $(CHANNEL_RESULTS)/6_final.sdc $(@D)/tfb_channel.sdc
	cp $(CHANNEL_RESULTS)/6_final.spef $(@D)/tfb_channel.spef
	FINAL_DB=$(CHANNEL_RESULTS)/6_final.odb REPORT_DIR=$(abspath $(@D)) $(LAYOUT_COMMAND) \
	  flow/tfb_channel/final_timing.tcl > $(@D)/final_timing.log 2>&1 || (tail -20 $(@D)/final_timing.log; exit 1)
	@cat $(@D)/timing_summary.txt
	@tail -1 $(@D)/sram_inputs.txt
	python3 flow/tfb_channel/gds_dates.py $(CHANNEL_RESULTS)/6_final.gds $@

# CHANNEL VIEWS
# Abstract and one timing view for each corner, each corner in a session of
# its own, for the top's floor plan and synthesis, and the partition's share
# of the cycle behind each pin, which the top's SDCs read. They come from the routed
# partition, or from the clock tree with CHANNEL_VIEW_STAGE=4_cts.
CHANNEL_VIEW_STAGE ?= 6_final
CHANNEL_VIEW_DB := $(CHANNEL_RESULTS)/$(CHANNEL_VIEW_STAGE).odb
CHANNEL_VIEW_AFTER := $(if $(filter 4_cts,$(CHANNEL_VIEW_STAGE)),$(CHANNEL_VIEW_DB),$(CHANNEL_FINAL)/tfb_channel.gds)

channel-views: $(CHANNEL)/views/tfb_channel.lef

$(STAMPS)/channel-views.sha: FORCE $(CHANNEL_VIEW_AFTER)
	$(call content_stamp,$(CHANNEL_VIEW_DB) flow/tfb_channel/views.tcl flow/tfb_channel/share.tcl \
	  flow/tfb_channel/corner_spef.tcl constraints/tfb_channel_flow.sdc $(CHANNEL_SDC))

$(CHANNEL)/views/tfb_channel.lef: $(STAMPS)/channel-views.sha
	rm -rf $(@D)
	@mkdir -p $(@D)
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(@D) VIEW_DB=$(CHANNEL_VIEW_DB) \
	    $(LAYOUT_COMMAND) flow/tfb_channel/views.tcl > $(@D)/$$corner.log 2>&1 \
	    || { tail -20 $(@D)/$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	  for corner in slow fast; do \
	    SHARE_MODE=$$mode VIEW_CORNER=$$corner VIEW_DIR=$(@D) VIEW_DB=$(CHANNEL_VIEW_DB) \
	      $(LAYOUT_COMMAND) flow/tfb_channel/share.tcl > $(@D)/share_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(@D)/share_$${mode}_$$corner.log; exit 1; }; \
	    tail -1 $(@D)/share_$${mode}_$$corner.log; \
	  done; \
	done

# CHANNEL PICTURE
CHANNEL_PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

channel-picture: runs/tfb_channel.png runs/tfb_channel_spares.png

runs/tfb_channel.png: $(CHANNEL_FINAL)/tfb_channel.png
	cp $< $@

$(CHANNEL_FINAL)/tfb_channel.png: $(CHANNEL_FINAL)/tfb_channel.gds flow/tfb_channel/picture.tcl
	PICTURE_LEFS="$(CHANNEL_PICTURE_LEFS)" PICTURE_DEF=$(CHANNEL_FINAL)/tfb_channel.def PICTURE_PNG=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/tfb_channel/picture.tcl > $(CHANNEL_FINAL)/picture.log 2>&1 \
	  || { tail -20 $(CHANNEL_FINAL)/picture.log; exit 1; }

# The routed partition with its spare modules in red
comma := ,
SPARE_PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
spare_picture = klayout -b -r flow/spare_picture.py -rd gds=$(1) -rd def_file=$(2) -rd lefs=$(SPARE_PICTURE_LEFS) \
  -rd output=$(3) -rd width=$(4) -rd margin=$(5) -rd layers=$(6)

runs/tfb_channel_spares.png: $(CHANNEL_FINAL)/tfb_channel.gds flow/spare_picture.py
	$(call spare_picture,$<,$(CHANNEL_FINAL)/tfb_channel.def,$@,1000,3,Activ.drawing) > $(CHANNEL_FINAL)/spare_picture.log 2>&1 \
	  || { tail -20 $(CHANNEL_FINAL)/spare_picture.log; exit 1; }

# CHANNEL SIGN-OFF
# The whole run takes tens of minutes. channel-timing runs the slack and
# electrical checks alone, between layouts.
CHANNEL_SIGNOFF_INPUTS = $(CHANNEL)/synth/tfb_channel.v $(CHANNEL_FINAL)/tfb_channel.def \
  $(CHANNEL_FINAL)/tfb_channel.gds $(CHANNEL_RTL) $(CHANNEL_SDC) $(wildcard tb/*.sv) design.json \
  designs/tfb_channel.json signoff/tfb_channel.toml signoff/tfb_channel.limits.toml \
  $(wildcard signoff/pending runs/signoff.csv)

channel-signoff: $(CHANNEL)/signoff.done
channel-timing: $(CHANNEL_FINAL)/tfb_channel.gds
	signoff run signoff/tfb_channel.toml -j 4 --only slack,electrical --out build/signoff_chan_timing

$(STAMPS)/channel-signoff.sha: FORCE $(CHANNEL_FINAL)/tfb_channel.gds
	$(call content_stamp,$(CHANNEL_SIGNOFF_INPUTS))

CHANNEL_SIGNOFF_OUT ?= build/signoff/tfb_channel
# Empty for a working run; --record to renew runs/signoff.csv, --release at a release.
SIGNOFF_MODE ?=
# Threads of each level's whole run
SIGNOFF_JOBS ?= 8

$(CHANNEL)/signoff.done: $(STAMPS)/channel-signoff.sha
	rm -f $@
	signoff run signoff/tfb_channel.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_MODE) --out $(CHANNEL_SIGNOFF_OUT)
	touch $@

# CHECKS
# The early sign-off run holds the constraints to the limits in both modes.
early: $(CHANNEL)/place/tfb_channel.def
	signoff run signoff/tfb_channel.toml --early $< -j 4 --out build/signoff_early_channel

check-floorplan: $(CHANNEL)/place/tfb_channel.def
	PLACED_DEF=$< FLOW_CONFIG=flow/tfb_channel/config.mk openroad -no_init -exit scripts/check_floorplan.tcl

# The last netlist of the flow against the RTL.
equivalence: $(CHANNEL)/equivalence.passed

$(STAMPS)/channel-equivalence.sha: FORCE $(CHANNEL)/place/tfb_channel.def
	$(call content_stamp,$(CHANNEL_RTL) $(CHANNEL)/place/tfb_channel.v $(EQUIVALENCE_COMMAND))

$(CHANNEL)/equivalence.passed: $(STAMPS)/channel-equivalence.sha $(CHANNEL)/place/tfb_channel.def
	rm -f $@
	$(EQUIVALENCE_COMMAND) $(CHANNEL)/place/tfb_channel.v $(CHANNEL)/synth/stages $(CHANNEL)/equivalence
	touch $@

# WHOLE SIGN-OFF
# Every level from a clean checkout to GDS, each level's sign-off run, then
# the project's own checks, which read those runs' reports. The top is made
# in a second call, which reads the partition's views once they exist, and
# after the partition's run, which the top's run takes as its judgement.
# The runs here are release runs (SIGNOFF_MODE), which compare their figures
# with runs/signoff.csv and allow nothing open. Releases 1.0 and 1.1 are
# built and signed off in a worktree of their own commit by signoff-1x.
signoff:
	$(MAKE) --no-print-directory channel-signoff channel-views channel-picture SIGNOFF_MODE=--release
	$(MAKE) --no-print-directory top-signoff top-views flat-gds top-pictures SIGNOFF_MODE=--release
	$(MAKE) --no-print-directory checks

# CONTINUOUS INTEGRATION
# Each step prints one line, and the run ends with a count of passed steps.
# Each argument is a lane of steps run one after another, and the lanes run
# side by side, at 3, 2 and 2 cores and the flow's steps at 4.
ci:
	scripts/ci_steps.sh ci-signoff-mutants ci-signoff-channel ci-signoff-top \
	  "channel-place early check-floorplan equivalence top-synth top-early-synth"

# The top is held to its limits on its synthesized netlist, which needs no
# routed partition.
top-early-synth: build/tfb_core/synth/tfb_core.v
	signoff run signoff/tfb_core.toml --early $< -j 4 --out build/signoff_early_top_synth

# The top's mutants are a run of their own, beside its bench.
ci-signoff: ci-signoff-channel ci-signoff-top ci-signoff-mutants

ci-signoff-channel:
	signoff run signoff/tfb_channel.toml --only lock,design,bench,coverage -j 2 --out build/signoff_ci/tfb_channel

ci-signoff-top:
	signoff run signoff/tfb_core.toml --only lock,design,bench,coverage -j 2 --out build/signoff_ci/tfb_core

ci-signoff-mutants:
	signoff run signoff/tfb_core.toml --only mutants -j 3 --out build/signoff_ci/tfb_core_mutants

-include flow/tfb_core/top.mk
-include scripts/checks.mk
-include scripts/reset_delay.mk
-include scripts/core_reset_delay.mk
-include scripts/handoff.mk
-include scripts/releases.mk
