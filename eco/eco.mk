# RELEASE 1.1
# Release 1.1 is an ECO on release 1.0's routed partition. The RTL and the
# testbench stay as frozen, and the patches below are applied to a copy.
ECO := build/release_1_1
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(wildcard eco/*.patch)

.PHONY: eco-src eco-synth

eco-src: $(ECO_SRC)/applied
eco-synth: $(ECO)/synth/tfb_channel.v

$(STAMPS)/eco-src.sha: FORCE
	$(call content_stamp,$(TOP_RTL) $(wildcard tb/*.sv) $(ECO_PATCHES))

$(ECO_SRC)/applied: $(STAMPS)/eco-src.sha
	rm -rf $(@D)
	@mkdir -p $(@D)
	cp -r rtl tb $(@D)/
	ln -s $(abspath constraints) $(@D)/constraints
	ln -s $(abspath tools) $(@D)/tools
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(@D) < $$patch || exit 1; done
	touch $@

# The patched partition, synthesized with release 1.0's script and
# constraints.
$(STAMPS)/eco-synth.sha: FORCE $(ECO_SRC)/applied
	$(call content_stamp,$(addprefix $(ECO_SRC)/,$(CHANNEL_RTL)) constraints/tfb_channel.sdc $(BUDGETS) tools/synth.tcl)

$(ECO)/synth/tfb_channel.v: $(STAMPS)/eco-synth.sha
	rm -rf $(@D)
	@mkdir -p $(@D)
	cd $(ECO_SRC) && $(SYNTH_COMMAND) tfb_channel $(abspath $(@D)) > $(abspath $(@D))/synth.log 2>&1 \
	  || (tail -20 $(abspath $(@D))/synth.log; exit 1)
	@grep -h 'FLOW-040' $(@D)/synth.log

# PARTITION
# The ECO's stages, from release 1.0's routed database to the final views.
ECO_CHANNEL := $(ECO)/tfb_channel
ECO_CHANNEL_GDS := $(ECO_CHANNEL)/final/tfb_channel.gds
ECO_CHANNEL_LEF := $(ECO_CHANNEL)/views/tfb_channel.lef
-include eco/partition.mk

# TOP
# The top's routed database is not touched. Its DEF is release 1.0's, read
# with the ECO's partition abstract and written again, its GDS is release
# 1.0's with the partition's cell drawn again from the ECO's GDS, and its
# views are written again from its database with the ECO's partition views.
.PHONY: eco-top-gds eco-flat-gds eco-top-views eco-channel-signoff eco-top-signoff checks-1.1 signoff-1.1 \
  ci-signoff-1.1

ECO_TOP := $(ECO)/tfb_core
ECO_CHANNEL_VIEWS := $(abspath $(ECO_CHANNEL)/views)

eco-top-gds: $(ECO_TOP)/final/tfb_core.gds
eco-flat-gds: $(ECO_TOP)/final/tfb_core_flat.gds
eco-top-views: $(ECO_TOP)/views/tfb_core.lef

$(STAMPS)/eco-top-gds.sha: FORCE $(TOP)/final/tfb_core.gds $(ECO_CHANNEL_GDS) $(ECO_CHANNEL_LEF)
	$(call content_stamp,$(TOP)/final/tfb_core.def $(TOP)/final/tfb_core.gds $(ECO_CHANNEL_GDS) \
	  $(ECO_CHANNEL_LEF) flow/tfb_core_eco/partition_swap.py flow/tfb_core_eco/top_def.tcl)

$(ECO_TOP)/final/tfb_core.gds: $(STAMPS)/eco-top-gds.sha
	@mkdir -p $(@D)
	CHANNEL_LEF=$(ECO_CHANNEL_LEF) START_DEF=$(TOP)/final/tfb_core.def FINAL_DEF=$(@D)/tfb_core.def \
	  $(LAYOUT_COMMAND) flow/tfb_core_eco/top_def.tcl > $(@D)/top_def.log 2>&1 || (tail -20 $(@D)/top_def.log; exit 1)
	klayout -b -r flow/tfb_core_eco/partition_swap.py -rd top=$(TOP)/final/tfb_core.gds \
	  -rd partition=$(ECO_CHANNEL_GDS) -rd output=$@ > $(@D)/partition_swap.log 2>&1 \
	  || (tail -20 $(@D)/partition_swap.log; exit 1)
	@tail -1 $(@D)/partition_swap.log

$(STAMPS)/eco-flat-gds.sha: FORCE $(ECO_TOP)/final/tfb_core.gds
	$(call content_stamp,$(ECO_TOP)/final/tfb_core.gds $(ECO_CHANNEL_GDS) flow/tfb_core/flat_gds.py)

$(ECO_TOP)/final/tfb_core_flat.gds: $(STAMPS)/eco-flat-gds.sha
	klayout -b -r flow/tfb_core/flat_gds.py -rd top=$(ECO_TOP)/final/tfb_core.gds \
	  -rd partition=$(ECO_CHANNEL_GDS) -rd output=$@ > $(ECO_TOP)/flat_gds.log 2>&1 \
	  || (tail -20 $(ECO_TOP)/flat_gds.log; exit 1)
	@tail -1 $(ECO_TOP)/flat_gds.log

$(STAMPS)/eco-top-views.sha: FORCE $(TOP)/final/tfb_core.gds $(ECO_CHANNEL_LEF)
	$(call content_stamp,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef flow/tfb_core/views.tcl \
	  flow/tfb_channel/corner_spef.tcl $(TOP_SDC) $(BUDGETS) $(wildcard $(ECO_CHANNEL_VIEWS)/tfb_channel*))

$(ECO_TOP)/views/tfb_core.lef: $(STAMPS)/eco-top-views.sha
	rm -rf $(@D)
	@mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.spef $(@D)/tfb_core.spef
	for corner in slow typ fast; do \
	  PROJECT_DIR=$(CURDIR) VIEW_CORNER=$$corner VIEW_DIR=$(@D) VIEW_DB=$(TOP_RESULTS)/6_final.odb VIEW_SDC=$(TOP_SDC) \
	    CHANNEL_VIEWS=$(ECO_CHANNEL_VIEWS) $(LAYOUT_COMMAND) flow/tfb_core/views.tcl > $(@D)/$$corner.log 2>&1 \
	    || { tail -20 $(@D)/$$corner.log; exit 1; }; \
	done

# SIGN-OFF
# Each level's release run, a whole run with the release bars, redone when
# its layout, sources or configuration change. The top's run takes the
# partition's run as its judgement of the partition, so the partition goes
# first. The record of figures is written by a plain whole run
# (ECO_SIGNOFF_MODE=--record), since a release run only compares with it.
ECO_SIGNOFF_MODE ?= --release
ECO_CHANNEL_SIGNOFF_OUT := $(SIGNOFF_OUT)/tfb_channel_eco
ECO_TOP_SIGNOFF_OUT := $(SIGNOFF_OUT)/tfb_core_eco
ECO_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_TB := $(addprefix $(ECO_SRC)/,$(wildcard tb/*.sv))

eco-channel-signoff: $(ECO_CHANNEL)/signoff.verdict
	@cat $<
	@grep -q '^SIGNOFF \(PASS\|OPEN\)' $<

$(STAMPS)/eco-channel-signoff.sha: FORCE $(ECO_CHANNEL_GDS) $(ECO_CHANNEL)/frozen.toml
	$(call content_stamp,$(ECO)/synth/tfb_channel.v $(ECO_CHANNEL)/final/tfb_channel.def $(ECO_CHANNEL_GDS) \
	  $(ECO_CHANNEL)/frozen.toml signoff/tfb_channel_eco_frozen.toml \
	  $(CHANNEL)/final/tfb_channel.def $(ECO_RTL) $(ECO_TB) designs/tfb_channel_eco.json $(CHANNEL_SDC) \
	  signoff/tfb_channel_eco.toml signoff/tfb_channel.limits.toml $(wildcard signoff/pending runs/signoff.csv))

$(ECO_CHANNEL)/signoff.verdict: $(STAMPS)/eco-channel-signoff.sha
	signoff run signoff/tfb_channel_eco.toml -j 4 $(ECO_SIGNOFF_MODE) --out $(ECO_CHANNEL_SIGNOFF_OUT) \
	  > $(ECO_CHANNEL)/signoff.log 2>&1; \
	  tail -1 $(ECO_CHANNEL)/signoff.log > $@

eco-top-signoff: $(ECO_TOP)/signoff.verdict
	@cat $<
	@grep -q '^SIGNOFF \(PASS\|OPEN\)' $<

$(STAMPS)/eco-top-signoff.sha: FORCE $(ECO_TOP)/final/tfb_core.gds $(ECO_CHANNEL_LEF)
	$(call content_stamp,$(ECO_TOP)/final/tfb_core.def $(ECO_TOP)/final/tfb_core.gds $(TOP)/synth/tfb_core.v \
	  $(ECO_RTL) $(ECO_TB) designs/tfb_core_eco.json $(wildcard constraints/tfb_core*.sdc) $(BUDGETS) \
	  $(wildcard $(ECO_CHANNEL_VIEWS)/tfb_channel*) $(ECO_CHANNEL_SIGNOFF_OUT)/report.json \
	  signoff/tfb_core_eco.toml signoff/tfb_core.limits.toml $(wildcard signoff/pending runs/signoff.csv))

$(ECO_TOP)/signoff.verdict: $(STAMPS)/eco-top-signoff.sha
	signoff run signoff/tfb_core_eco.toml -j 4 $(ECO_SIGNOFF_MODE) --out $(ECO_TOP_SIGNOFF_OUT) \
	  > $(ECO_TOP)/signoff.log 2>&1; \
	  tail -1 $(ECO_TOP)/signoff.log > $@

# PROJECT CHECKS
# The same checks as release 1.0's, on release 1.1's sources, layouts and
# sign-off runs, with their results in a folder of their own, and the
# partition's pins against release 1.0's.
checks-1.1: eco-lef-check
	$(MAKE) --no-print-directory checks CHECKS=build/checks/release_1_1 \
	  FOUR_STATE_DESIGN=designs/tfb_core_eco.json \
	  SCAN_CHANNEL_NETLIST=$(ECO_CHANNEL)/final/tfb_channel.v SCAN_TOP_NETLIST=$(TOP)/final/tfb_core.v \
	  CHECK_CHANNEL_LEF=$(ECO_CHANNEL_LEF) \
	  CHECK_CHANNEL_DEF=$(ECO_CHANNEL)/final/tfb_channel.def CHECK_TOP_DEF=$(ECO_TOP)/final/tfb_core.def \
	  CHECK_CHANNEL_LAYOUT=$(ECO_CHANNEL_GDS) CHECK_TOP_LAYOUT=$(ECO_TOP)/final/tfb_core.gds \
	  BUDGET_CONFIG=signoff/tfb_channel_eco.toml \
	  FLAT_CHANNEL_OUT=$(ECO_CHANNEL_SIGNOFF_OUT) FLAT_TOP_OUT=$(ECO_TOP_SIGNOFF_OUT) \
	  IR_CHANNEL_REPORT=$(ECO_CHANNEL_SIGNOFF_OUT)/report.json IR_TOP_REPORT=$(ECO_TOP_SIGNOFF_OUT)/report.json \
	  IR_CHANNEL_NAME=tfb_channel_eco IR_TOP_NAME=tfb_core_eco

# WHOLE SIGN-OFF OF RELEASE 1.1
signoff-1.1:
	$(MAKE) --no-print-directory eco-channel-signoff $(ECO_CHANNEL_LEF) eco-picture
	$(MAKE) --no-print-directory eco-top-signoff eco-top-views eco-flat-gds
	$(MAKE) --no-print-directory checks-1.1

# CONTINUOUS INTEGRATION
# Release 1.1's sources and testbench. Its mutants take ten minutes, which
# CI's twenty cannot hold beside release 1.0's, so the whole runs judge them.
ci-signoff-1.1: $(ECO_SRC)/applied
	signoff run signoff/tfb_channel_eco.toml --only lock,design,bench
	signoff run signoff/tfb_core_eco.toml --only lock,design,bench
