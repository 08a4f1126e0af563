# RELEASE 2.1
# Release 2.1 is a metal-only change to release 2.0's routed partition, made
# with its spare cells. The patches below apply to release 2.0's RTL and
# testbench, and are applied to a copy. This file is built at commit 2d0fda7;
# the Makefile here does not include it.
METAL := build/release_2_1
METAL_SRC := $(METAL)/src
METAL_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: metal-src metal-synth

metal-src: $(METAL_SRC)/applied
metal-synth: $(METAL)/synth/tfb_channel.v

$(STAMPS)/metal-src.sha: FORCE
	$(call content_stamp,$(TOP_RTL) $(wildcard tb/*.sv) $(METAL_PATCHES))

$(METAL_SRC)/applied: $(STAMPS)/metal-src.sha
	rm -rf $(@D)
	@mkdir -p $(@D)
	cp -r rtl tb $(@D)/
	ln -s $(abspath constraints) $(@D)/constraints
	ln -s $(abspath tools) $(@D)/tools
	for patch in $(METAL_PATCHES); do patch -s -p1 -d $(@D) < $$patch || exit 1; done
	touch $@

# The patched partition, synthesized with release 2.0's script and
# constraints. The sign-off's equivalence checks the ECO's netlist against it.
$(STAMPS)/metal-synth.sha: FORCE $(METAL_SRC)/applied
	$(call content_stamp,$(addprefix $(METAL_SRC)/,$(CHANNEL_RTL)) constraints/tfb_channel.sdc $(BUDGETS) tools/synth.tcl)

$(METAL)/synth/tfb_channel.v: $(STAMPS)/metal-synth.sha
	rm -rf $(@D)
	@mkdir -p $(@D)
	cd $(METAL_SRC) && $(SYNTH_COMMAND) tfb_channel $(abspath $(@D)) > $(abspath $(@D))/synth.log 2>&1 \
	  || (tail -20 $(abspath $(@D))/synth.log; exit 1)

# PARTITION
# The change starts from release 2.0's routed partition, rebuilt by its own
# rules, and only once its GDS is the released one. Each stage keeps its
# database and starts from the one before.
.PHONY: metal-start metal-plan metal-connect metal-route metal-gds metal-views metal-frozen

METAL_CHANNEL := $(METAL)/tfb_channel_metal
METAL_SCRIPTS := flow/tfb_channel_metal
METAL_START_DB := $(CHANNEL_RESULTS)/6_final.odb
RELEASE_2_0_CHANNEL_GDS := 5f3c1d8cfe9c7f738da4d33e122f24bcf9c929104b97332671afd40787073cd1
METAL_LAYOUT = PROJECT_DIR=$(CURDIR) METAL_DIR=$(METAL_CHANNEL) METAL_START_DB=$(METAL_START_DB) \
  METAL_START_SDC=$(CHANNEL_RESULTS)/6_final.sdc $(LAYOUT_COMMAND)

metal-start: $(METAL_CHANNEL)/start.sha

$(METAL_CHANNEL)/start.sha: $(CHANNEL_FINAL)/tfb_channel.gds
	@mkdir -p $(@D)
	sha256sum $< > $@.new
	@if [ "$$(cut -d' ' -f1 $@.new)" != "$(RELEASE_2_0_CHANNEL_GDS)" ]; then \
	  echo "FAIL metal-start: $< is not release 2.0's partition GDS"; cat $@.new; rm -f $@.new; exit 1; fi
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
	@echo "release 2.0's partition GDS: $(RELEASE_2_0_CHANNEL_GDS)"

# PLAN
# The start's cells and nets, and the plan drawn from them
metal-plan: $(METAL_CHANNEL)/plan.txt

$(STAMPS)/metal-query.sha: FORCE $(METAL_CHANNEL)/start.sha
	$(call content_stamp,$(METAL_CHANNEL)/start.sha $(METAL_START_DB) $(METAL_SCRIPTS)/query.tcl)

$(METAL_CHANNEL)/cells.tsv: $(STAMPS)/metal-query.sha
	QUERY_DB=$(METAL_START_DB) QUERY_OUT=$@ $(LAYOUT_COMMAND) $(METAL_SCRIPTS)/query.tcl \
	  > $(METAL_CHANNEL)/query.log 2>&1 || (tail -20 $(METAL_CHANNEL)/query.log; exit 1)

$(METAL_CHANNEL)/plan.txt: $(METAL_CHANNEL)/cells.tsv $(METAL_SCRIPTS)/plan.py
	python3 $(METAL_SCRIPTS)/plan.py $< $@ $(METAL_CHANNEL)/spares_used.txt $(METAL_CHANNEL)/plan_summary.txt

# CONNECTIONS
metal-connect: $(METAL_CHANNEL)/1_connect.odb

$(METAL_CHANNEL)/1_connect.odb: $(METAL_CHANNEL)/plan.txt $(METAL_SCRIPTS)/connect.tcl $(METAL_SCRIPTS)/upper_nets.py
	rm -f $@
	$(METAL_LAYOUT) $(METAL_SCRIPTS)/connect.tcl > $(METAL_CHANNEL)/connect.log 2>&1 \
	  || (tail -20 $(METAL_CHANNEL)/connect.log; exit 1)
	@grep 'FLW-0965' $(METAL_CHANNEL)/connect.log
	python3 $(METAL_SCRIPTS)/upper_nets.py $(CHANNEL_FINAL)/tfb_channel.def $(METAL_CHANNEL)/lost_nets.txt \
	  $(METAL_CHANNEL)/gained_nets.txt $(METAL_CHANNEL)/upper_nets.txt

# ROUTE
metal-route: $(METAL_CHANNEL)/2_route.odb

$(METAL_CHANNEL)/2_route.odb: $(METAL_CHANNEL)/1_connect.odb $(METAL_SCRIPTS)/route.tcl $(METAL_ROUTE_HOOKS)
	rm -f $@
	$(METAL_LAYOUT) $(METAL_SCRIPTS)/route.tcl > $(METAL_CHANNEL)/route.log 2>&1 \
	  || (tail -20 $(METAL_CHANNEL)/route.log; exit 1)
	@grep 'FLW-096[678]' $(METAL_CHANNEL)/route.log

# FINAL
# The routed change becomes the filled database of a flow variant of its
# own, and the stock flow's final report and stream give the hand-off files
# as the channel-gds target does.
METAL_WORK := $(abspath $(METAL_CHANNEL)/orfs)
METAL_RESULTS := $(METAL_WORK)/results/ihp-sg13g2/tfb_channel/release_2_1
METAL_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CHANNEL_CONFIG) \
  WORK_HOME=$(METAL_WORK) FLOW_VARIANT=release_2_1
METAL_FINAL := $(METAL_CHANNEL)/final

metal-gds: $(METAL_FINAL)/tfb_channel.gds

$(METAL_FINAL)/tfb_channel.gds: $(METAL_CHANNEL)/2_route.odb $(addprefix flow/tfb_channel/,final_timing.tcl \
  corner_spef.tcl sram_inputs.tcl gds_dates.py)
	rm -rf $(METAL_WORK) $(@D)
	@mkdir -p $(METAL_RESULTS) $(@D)
	cp $(METAL_CHANNEL)/2_route.odb $(METAL_RESULTS)/6_1_fill.odb
	cp $(CHANNEL_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_1_fill.sdc
	cp $(CHANNEL_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_final.sdc
	$(METAL_FLOW) do-6_report do-gds > $(@D)/flow.log 2>&1 || (tail -20 $(@D)/flow.log; exit 1)
	cp $(METAL_RESULTS)/6_final.def $(@D)/tfb_channel.def
	cp $(METAL_RESULTS)/6_final.v $(@D)/tfb_channel.v
	cp $(METAL_RESULTS)/6_final.sdc $(@D)/tfb_channel.sdc
	cp $(METAL_RESULTS)/6_final.spef $(@D)/tfb_channel.spef
	FINAL_DB=$(METAL_RESULTS)/6_final.odb REPORT_DIR=$(abspath $(@D)) $(LAYOUT_COMMAND) \
	  flow/tfb_channel/final_timing.tcl > $(@D)/final_timing.log 2>&1 || (tail -20 $(@D)/final_timing.log; exit 1)
	@cat $(@D)/timing_summary.txt
	@tail -1 $(@D)/sram_inputs.txt
	python3 flow/tfb_channel/gds_dates.py $(METAL_RESULTS)/6_final.gds $@

# VIEWS
# As channel-views writes them, each corner in a session of its own
METAL_VIEWS := $(METAL_CHANNEL)/views
METAL_VIEW_DB := $(METAL_RESULTS)/6_final.odb

metal-views: $(METAL_VIEWS)/tfb_channel.lef

$(METAL_VIEWS)/tfb_channel.lef: $(METAL_FINAL)/tfb_channel.gds flow/tfb_channel/views.tcl flow/tfb_channel/share.tcl \
  flow/tfb_channel/corner_spef.tcl constraints/tfb_channel_flow.sdc $(CHANNEL_SDC)
	rm -rf $(@D)
	@mkdir -p $(@D)
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(@D) VIEW_DB=$(METAL_VIEW_DB) \
	    $(LAYOUT_COMMAND) flow/tfb_channel/views.tcl > $(@D)/$$corner.log 2>&1 \
	    || { tail -20 $(@D)/$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	  for corner in slow fast; do \
	    SHARE_MODE=$$mode VIEW_CORNER=$$corner VIEW_DIR=$(@D) VIEW_DB=$(METAL_VIEW_DB) \
	      $(LAYOUT_COMMAND) flow/tfb_channel/share.tcl > $(@D)/share_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(@D)/share_$${mode}_$$corner.log; exit 1; }; \
	    tail -1 $(@D)/share_$${mode}_$$corner.log; \
	  done; \
	done

# FROZEN CELLS
# The sign-off configuration includes a committed copy of the table, which
# its rebuilt check compares with this one.
metal-frozen: $(METAL_CHANNEL)/frozen.toml

$(METAL_CHANNEL)/frozen.toml: $(METAL_CHANNEL)/plan.txt $(METAL_SCRIPTS)/frozen.py
	python3 $(METAL_SCRIPTS)/frozen.py $< $@

# LEF PINS
# The partition's abstract must keep release 2.0's pins, shape for shape.
.PHONY: metal-lef-check metal-lef-check-bad

metal-lef-check: $(METAL_VIEWS)/tfb_channel.lef
	python3 $(METAL_SCRIPTS)/lef_pins.py $(CHANNEL)/views/tfb_channel.lef $<

# A copy of the abstract with one pin a track off
metal-lef-check-bad: $(METAL_VIEWS)/tfb_channel.lef
	@mkdir -p $(CHECKS)/metal_lef_bad
	python3 $(METAL_SCRIPTS)/lef_pins.py --shift 'reg_wdata[3]' $< $(CHECKS)/metal_lef_bad/tfb_channel.lef
	$(call expect_failure,python3 $(METAL_SCRIPTS)/lef_pins.py $(CHANNEL)/views/tfb_channel.lef \
	  $(CHECKS)/metal_lef_bad/tfb_channel.lef,'FAIL lef-pins')

# TOP
# The top's routed database is not touched. Its DEF is release 2.0's, read
# with release 2.1's partition abstract and written again, its GDS is
# release 2.0's with the partition's cell drawn again from release 2.1's
# GDS, and its views are written again from its database with release
# 2.1's partition views.
.PHONY: metal-top-gds metal-flat-gds metal-top-views

METAL_TOP := $(METAL)/tfb_core_metal
METAL_CHANNEL_GDS := $(METAL_FINAL)/tfb_channel.gds
METAL_CHANNEL_LEF := $(METAL_VIEWS)/tfb_channel.lef

metal-top-gds: $(METAL_TOP)/final/tfb_core.gds
metal-flat-gds: $(METAL_TOP)/final/tfb_core_flat.gds
metal-top-views: $(METAL_TOP)/views/tfb_core.lef

$(METAL_TOP)/final/tfb_core.gds: $(TOP)/final/tfb_core.gds $(METAL_CHANNEL_GDS) $(METAL_CHANNEL_LEF) \
  flow/tfb_core_metal/partition_swap.py flow/tfb_core_metal/top_def.tcl
	@mkdir -p $(@D)
	CHANNEL_LEF=$(METAL_CHANNEL_LEF) START_DEF=$(TOP)/final/tfb_core.def FINAL_DEF=$(@D)/tfb_core.def \
	  $(LAYOUT_COMMAND) flow/tfb_core_metal/top_def.tcl > $(@D)/top_def.log 2>&1 || (tail -20 $(@D)/top_def.log; exit 1)
	klayout -b -r flow/tfb_core_metal/partition_swap.py -rd top=$(TOP)/final/tfb_core.gds \
	  -rd partition=$(METAL_CHANNEL_GDS) -rd output=$@ > $(@D)/partition_swap.log 2>&1 \
	  || (tail -20 $(@D)/partition_swap.log; exit 1)
	@tail -1 $(@D)/partition_swap.log

$(METAL_TOP)/final/tfb_core_flat.gds: $(METAL_TOP)/final/tfb_core.gds flow/tfb_core/flat_gds.py
	klayout -b -r flow/tfb_core/flat_gds.py -rd top=$< -rd partition=$(METAL_CHANNEL_GDS) -rd output=$@ \
	  > $(METAL_TOP)/flat_gds.log 2>&1 || (tail -20 $(METAL_TOP)/flat_gds.log; exit 1)
	@tail -1 $(METAL_TOP)/flat_gds.log

$(METAL_TOP)/views/tfb_core.lef: $(METAL_TOP)/final/tfb_core.gds flow/tfb_core/views.tcl \
  flow/tfb_channel/corner_spef.tcl $(TOP_SDC)
	rm -rf $(@D)
	@mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.spef $(@D)/tfb_core.spef
	for corner in slow typ fast; do \
	  PROJECT_DIR=$(CURDIR) VIEW_CORNER=$$corner VIEW_DIR=$(@D) VIEW_DB=$(TOP_RESULTS)/6_final.odb VIEW_SDC=$(TOP_SDC) \
	    CHANNEL_VIEWS=$(abspath $(METAL_VIEWS)) $(LAYOUT_COMMAND) flow/tfb_core/views.tcl > $(@D)/$$corner.log 2>&1 \
	    || { tail -20 $(@D)/$$corner.log; exit 1; }; \
	done

# SIGN-OFF
# Each level's run, redone when its layout, sources or configuration
# change. The top's run takes the partition's run as its judgement of the
# partition, so the partition goes first. A plain whole run writes the
# record of figures (METAL_SIGNOFF_MODE=--record); a release run compares
# with it and allows nothing open.
.PHONY: metal-channel-signoff metal-top-signoff checks-2.1 signoff-2.1 ci-signoff-2.1 ci-signoff-2.1-channel \
  ci-signoff-2.1-top ci-signoff-2.1-mutants metal-picture

METAL_SIGNOFF_MODE ?=
METAL_SIGNOFF_JOBS ?= 8
METAL_CHANNEL_SIGNOFF_OUT := $(SIGNOFF_OUT)/tfb_channel_metal
METAL_TOP_SIGNOFF_OUT := $(SIGNOFF_OUT)/tfb_core_metal
METAL_RTL := $(addprefix $(METAL_SRC)/,$(TOP_RTL))
METAL_TB := $(addprefix $(METAL_SRC)/,$(wildcard tb/*.sv))

metal-channel-signoff: $(METAL_CHANNEL)/signoff.verdict
	@cat $<
	@grep -q '^SIGNOFF \(PASS\|OPEN\)' $<

$(STAMPS)/metal-channel-signoff.sha: FORCE $(METAL_CHANNEL_GDS) $(METAL_CHANNEL)/frozen.toml $(METAL)/synth/tfb_channel.v
	$(call content_stamp,$(METAL)/synth/tfb_channel.v $(METAL_FINAL)/tfb_channel.def $(METAL_CHANNEL_GDS) \
	  $(METAL_CHANNEL)/frozen.toml signoff/tfb_channel_metal_frozen.toml $(CHANNEL_FINAL)/tfb_channel.def \
	  $(METAL_RTL) $(METAL_TB) designs/tfb_channel_metal.json $(CHANNEL_SDC) signoff/tfb_channel_metal.toml \
	  signoff/tfb_channel.limits.toml $(wildcard signoff/pending runs/signoff.csv))

$(METAL_CHANNEL)/signoff.verdict: $(STAMPS)/metal-channel-signoff.sha
	signoff run signoff/tfb_channel_metal.toml -j $(METAL_SIGNOFF_JOBS) $(METAL_SIGNOFF_MODE) --out $(METAL_CHANNEL_SIGNOFF_OUT) \
	  > $(METAL_CHANNEL)/signoff.log 2>&1; tail -1 $(METAL_CHANNEL)/signoff.log > $@

metal-top-signoff: $(METAL_TOP)/signoff.verdict
	@cat $<
	@grep -q '^SIGNOFF \(PASS\|OPEN\)' $<

$(STAMPS)/metal-top-signoff.sha: FORCE $(METAL_TOP)/final/tfb_core.gds $(METAL_CHANNEL_LEF)
	$(call content_stamp,$(METAL_TOP)/final/tfb_core.def $(METAL_TOP)/final/tfb_core.gds $(TOP)/synth/tfb_core.v \
	  $(METAL_RTL) $(METAL_TB) designs/tfb_core_metal.json $(wildcard constraints/tfb_core*.sdc) $(BUDGETS) \
	  $(wildcard $(METAL_VIEWS)/tfb_channel*) $(METAL_CHANNEL_SIGNOFF_OUT)/report.json \
	  signoff/tfb_core_metal.toml signoff/tfb_core.limits.toml $(wildcard signoff/pending runs/signoff.csv))

$(METAL_TOP)/signoff.verdict: $(STAMPS)/metal-top-signoff.sha
	signoff run signoff/tfb_core_metal.toml -j $(METAL_SIGNOFF_JOBS) $(METAL_SIGNOFF_MODE) --out $(METAL_TOP_SIGNOFF_OUT) \
	  > $(METAL_TOP)/signoff.log 2>&1; tail -1 $(METAL_TOP)/signoff.log > $@

# PROJECT CHECKS
# The same checks as release 2.0's, on release 2.1's sources, layouts and
# sign-off runs, with their results in a folder of their own, the spare-cell
# check told of the used spares, the partition's pins against release
# 2.0's, and the masks that differ from release 2.0's partition GDS.
checks-2.1: metal-lef-check
	$(MAKE) --no-print-directory checks check-gds-layers CHECKS=build/checks/release_2_1 \
	  FOUR_STATE_DESIGN=designs/tfb_core_metal.json \
	  SCAN_CHANNEL_NETLIST=$(METAL_FINAL)/tfb_channel.v SCAN_TOP_NETLIST=$(TOP)/final/tfb_core.v \
	  CHECK_CHANNEL_LEF=$(METAL_CHANNEL_LEF) \
	  CHECK_CHANNEL_DEF=$(METAL_FINAL)/tfb_channel.def CHECK_TOP_DEF=$(METAL_TOP)/final/tfb_core.def \
	  FINAL_CHANNEL_DEF=$(METAL_FINAL)/tfb_channel.def FINAL_TOP_DEF=$(METAL_TOP)/final/tfb_core.def \
	  CHECK_CHANNEL_LAYOUT=$(METAL_CHANNEL_GDS) CHECK_TOP_LAYOUT=$(METAL_TOP)/final/tfb_core.gds \
	  SPARE_USED=$(METAL_CHANNEL)/spares_used.txt BUDGET_CONFIG=signoff/tfb_channel_metal.toml \
	  FLAT_CHANNEL_OUT=$(METAL_CHANNEL_SIGNOFF_OUT) FLAT_TOP_OUT=$(METAL_TOP_SIGNOFF_OUT) \
	  IR_CHANNEL_REPORT=$(METAL_CHANNEL_SIGNOFF_OUT)/report.json IR_TOP_REPORT=$(METAL_TOP_SIGNOFF_OUT)/report.json \
	  IR_CHANNEL_NAME=tfb_channel_metal IR_TOP_NAME=tfb_core_metal \
	  GDS_LAYERS_START=$(CHANNEL_FINAL)/tfb_channel.gds GDS_LAYERS_FINAL=$(METAL_CHANNEL_GDS)

# PICTURE
# The routed partition with its spare modules in red and the three that the
# change uses in blue, for the run record
metal-picture: runs/tfb_channel_metal_spares.png

runs/tfb_channel_metal_spares.png: $(METAL_CHANNEL_GDS) $(METAL_CHANNEL)/plan.txt flow/spare_picture.py
	$(call spare_picture,$<,$(METAL_FINAL)/tfb_channel.def,$@,1000,3,Activ.drawing) -rd used=$(METAL_CHANNEL)/spares_used.txt \
	  > $(METAL_FINAL)/spare_picture.log 2>&1 || { tail -20 $(METAL_FINAL)/spare_picture.log; exit 1; }
	@tail -1 $(METAL_FINAL)/spare_picture.log

# WHOLE SIGN-OFF OF RELEASE 2.1
signoff-2.1:
	$(MAKE) --no-print-directory metal-channel-signoff metal-views metal-frozen metal-picture
	$(MAKE) --no-print-directory metal-top-signoff metal-top-views metal-flat-gds
	$(MAKE) --no-print-directory checks-2.1

# CONTINUOUS INTEGRATION
# Release 2.1's patched sources and testbench, with its mutants at the top,
# in three runs that may go side by side. They read the patched copy and
# never make it, so that runs beside each other cannot remove it.
ci-signoff-2.1: metal-src
	$(MAKE) --no-print-directory ci-signoff-2.1-channel ci-signoff-2.1-top ci-signoff-2.1-mutants

METAL_SRC_READY = @test -f $(METAL_SRC)/applied || { echo "no patched copy in $(METAL_SRC): make metal-src"; exit 1; }

ci-signoff-2.1-channel:
	$(METAL_SRC_READY)
	signoff run signoff/tfb_channel_metal.toml --only lock,design,bench,coverage -j 2 --out build/signoff_ci/tfb_channel_metal

ci-signoff-2.1-top:
	$(METAL_SRC_READY)
	signoff run signoff/tfb_core_metal.toml --only lock,design,bench,coverage -j 2 --out build/signoff_ci/tfb_core_metal

ci-signoff-2.1-mutants:
	$(METAL_SRC_READY)
	signoff run signoff/tfb_core_metal.toml --only mutants -j 3 --out build/signoff_ci/tfb_core_metal_mutants

# STROBE_LATE NET
# Slew, capacitance and antenna of the bit's two nets at the slow corner,
# with the sign-off run's slow parasitics once it has run.
.PHONY: metal-strobe-net

METAL_NET_SPEF = $(firstword $(wildcard $(METAL_CHANNEL_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef) $(METAL_FINAL)/tfb_channel.spef)

metal-strobe-net: $(METAL_FINAL)/tfb_channel.gds
	NET_DB=$(METAL_VIEW_DB) NET_SDC=$(METAL_FINAL)/tfb_channel.sdc NET_SPEF=$(METAL_NET_SPEF) \
	  $(LAYOUT_COMMAND) $(METAL_SCRIPTS)/strobe_net.tcl > $(METAL_CHANNEL)/strobe_net.txt 2>&1 \
	  || (tail -20 $(METAL_CHANNEL)/strobe_net.txt; exit 1)
	@echo "parasitics: $(METAL_NET_SPEF)"
	@grep -e '^NET' -e 'Total capacitance' -e 'slew' -e 'routed length' -e 'antenna violations' $(METAL_CHANNEL)/strobe_net.txt

# USED SPARES
# The integration notes' table of the spares that release 2.1 uses, from the plan
.PHONY: metal-spares-list

METAL_SPARE_LIST := doc/spare_cells_release_2_1.csv

metal-spares-list: $(METAL_CHANNEL)/plan.txt
	cp $(METAL_CHANNEL)/plan_summary.csv $(METAL_SPARE_LIST)
	@echo "$(METAL_SPARE_LIST): $$(($$(wc -l < $(METAL_SPARE_LIST)) - 1)) spare cells"
