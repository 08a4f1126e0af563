FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk

.DEFAULT_GOAL := channel-place
.PHONY: FORCE synth channel-synth top-synth channel-floorplan channel-place channel-views \
  early check-floorplan equivalence ci ci-signoff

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
CHANNEL_SCRIPTS := $(CHANNEL_CONFIG) $(sort $(wildcard flow/tfb_channel/*.tcl))
CHANNEL_SDC := constraints/tfb_channel.sdc constraints/tfb_channel_shift.sdc

# SYNTHESIS
synth: channel-synth top-synth
channel-synth: $(CHANNEL)/synth/tfb_channel.v
top-synth: build/tfb_core/synth/tfb_core.v

$(STAMPS)/channel-synth.sha: FORCE
	$(call content_stamp,$(CHANNEL_RTL) constraints/tfb_channel.sdc tools/synth.tcl)

$(CHANNEL)/synth/tfb_channel.v: $(STAMPS)/channel-synth.sha
	rm -rf $(@D)
	@mkdir -p $(@D)
	$(SYNTH_COMMAND) tfb_channel $(@D) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -h 'FLOW-040' $(@D)/synth.log

# The top takes the channel as a black box, with the channel's slow timing
# view once the placed partition has written one.
CHANNEL_VIEW := $(CHANNEL)/views/tfb_channel_slow.lib

$(STAMPS)/top-synth.sha: FORCE
	$(call content_stamp,$(TOP_RTL) constraints/tfb_core.sdc tools/synth.tcl $(wildcard $(CHANNEL_VIEW)))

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

# CHANNEL VIEWS
# Abstract and one timing view for each corner, each corner in a session of
# its own, for the top's floor plan and synthesis.
channel-views: $(CHANNEL)/views/tfb_channel.lef

$(CHANNEL)/views/tfb_channel.lef: $(CHANNEL)/place/tfb_channel.def
	rm -rf $(@D)
	@mkdir -p $(@D)
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(@D) PLACED_DB=$(CHANNEL_RESULTS)/3_3_place_gp.odb \
	    $(LAYOUT_COMMAND) flow/tfb_channel/views.tcl > $(@D)/$$corner.log 2>&1 \
	    || { tail -20 $(@D)/$$corner.log; exit 1; }; \
	done

# CHECKS
# The early sign-off run holds the constraints to the limits in both modes.
early: $(CHANNEL)/place/tfb_channel.def
	signoff run signoff/tfb_channel.toml --early $< --out build/signoff_early_channel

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

# CONTINUOUS INTEGRATION
# Each step prints one line, and the run ends with a count of passed steps.
ci:
	scripts/ci_steps.sh ci-signoff channel-place early check-floorplan equivalence top-place top-early

ci-signoff:
	signoff run signoff/tfb_channel.toml --only lock,design,bench
	signoff run signoff/tfb_core.toml --only lock,design,bench

-include flow/tfb_core/top.mk
