# RELEASE 1.1 PARTITION
# The patched logic goes into release 1.0's routed partition in stages, each
# with a database of its own, and each starting from the one before. The
# start database and its parasitics stay as release 1.0 left them.
.PHONY: eco-patch-area eco-patch-area-bad eco-logic eco-place eco-route eco-gds eco-views \
  eco-lef-check eco-lef-check-bad eco-frozen eco-picture

ECO_PATCH := $(ECO_CHANNEL)/patch
ECO_SCRIPTS := flow/tfb_channel_eco
ECO_START_DB := $(CHANNEL_RESULTS)/6_final.odb
ECO_START_SPEF := $(CHANNEL_RESULTS)/6_final.spef
ECO_SYNTH := $(ECO)/synth/tfb_channel.v
ECO_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_LAYOUT = ECO_DIR=$(ECO_CHANNEL) ECO_START_DB=$(ECO_START_DB) ECO_START_SPEF=$(ECO_START_SPEF) \
  ECO_SYNTH=$(ECO_SYNTH) $(LAYOUT_COMMAND)

# Room for the patch, its repair and its antenna diodes up to the top of the
# utilization window, from release 1.0's routed cell area of 257,106 um2.
ECO_AREA_BUDGET := 2390

# PATCH AREA
# The connections and arrivals of the start database, the arrivals of the
# patched netlist, and the patch planned from them.
$(STAMPS)/eco-start.sha: FORCE $(CHANNEL_FINAL)/tfb_channel.gds
	$(call content_stamp,$(ECO_START_DB) $(ECO_START_SPEF) $(addprefix $(ECO_SCRIPTS)/,start_netlist.tcl \
	  connections.tcl timing.tcl))

$(ECO_PATCH)/start.txt: $(STAMPS)/eco-start.sha
	@mkdir -p $(@D)
	$(ECO_LAYOUT) $(ECO_SCRIPTS)/start_netlist.tcl > $(@D)/start.log 2>&1 || (tail -20 $(@D)/start.log; exit 1)

$(STAMPS)/eco-patched.sha: FORCE $(ECO_SYNTH)
	$(call content_stamp,$(ECO_SYNTH) $(ECO_SCRIPTS)/synth_arrivals.tcl $(ECO_SCRIPTS)/connections.tcl)

$(ECO_PATCH)/patched_arrivals.txt: $(STAMPS)/eco-patched.sha
	@mkdir -p $(@D)
	$(ECO_LAYOUT) $(ECO_SCRIPTS)/synth_arrivals.tcl > $(@D)/patched.log 2>&1 || (tail -20 $(@D)/patched.log; exit 1)

ECO_CONES = python3 $(ECO_SCRIPTS)/cones.py --liberty $(ECO_LIBERTY) --old $(CHANNEL)/synth/tfb_channel.v \
  --new $(ECO_SYNTH) --start $(ECO_PATCH)/start.txt --start-arrivals $(ECO_PATCH)/start_arrivals.txt \
  --patched-arrivals $(ECO_PATCH)/patched_arrivals.txt
ECO_CONE_INPUTS = $(ECO_PATCH)/start.txt $(ECO_PATCH)/patched_arrivals.txt $(CHANNEL)/synth/tfb_channel.v \
  $(ECO_SCRIPTS)/cones.py

$(STAMPS)/eco-plan.sha: FORCE $(ECO_CONE_INPUTS)
	$(call content_stamp,$(ECO_CONE_INPUTS) $(ECO_PATCH)/start_arrivals.txt)

$(ECO_PATCH)/plan.txt: $(STAMPS)/eco-plan.sha
	$(ECO_CONES) --plan $@ --cells $(@D)/cells.txt > $(@D)/cones.txt || (cat $(@D)/cones.txt; exit 1)
	@grep -v '^shared' $(@D)/cones.txt

eco-patch-area: $(ECO_CONE_INPUTS)
	$(ECO_CONES) --budget $(ECO_AREA_BUDGET)

# The same patch against a budget that it cannot meet
eco-patch-area-bad: $(ECO_CONE_INPUTS)
	$(call expect_failure,$(ECO_CONES) --budget 1000,'FAIL patch area')

# LOGIC PATCH
eco-logic: $(ECO_CHANNEL)/1_logic.odb

$(STAMPS)/eco-logic.sha: FORCE $(ECO_PATCH)/plan.txt
	$(call content_stamp,$(ECO_START_DB) $(ECO_PATCH)/plan.txt $(ECO_SCRIPTS)/logic_patch.tcl)

$(ECO_CHANNEL)/1_logic.odb: $(STAMPS)/eco-logic.sha
	rm -f $@
	$(ECO_LAYOUT) $(ECO_SCRIPTS)/logic_patch.tcl > $(@D)/logic.log 2>&1 || (tail -20 $(@D)/logic.log; exit 1)
	@grep 'FLW-095' $(@D)/logic.log

# PLACEMENT
eco-place: $(ECO_CHANNEL)/2_place.odb

# The repair of the new cells, and then smaller sizes for start cells with
# slack, as far as the utilization window needs them.
$(STAMPS)/eco-place.sha: FORCE $(ECO_CHANNEL)/1_logic.odb
	$(call content_stamp,$(ECO_CHANNEL)/1_logic.odb $(ECO_START_SPEF) $(addprefix $(ECO_SCRIPTS)/,place.tcl \
	  area.tcl timing.tcl) constraints/tfb_channel_flow.sdc $(CHANNEL_SDC))

$(ECO_CHANNEL)/2_place.odb: $(STAMPS)/eco-place.sha
	rm -f $@
	$(ECO_LAYOUT) $(ECO_SCRIPTS)/place.tcl > $(@D)/place.log 2>&1 || (tail -20 $(@D)/place.log; exit 1)
	$(ECO_LAYOUT) $(ECO_SCRIPTS)/area.tcl > $(@D)/area.log 2>&1 || (tail -20 $(@D)/area.log; exit 1)
	@grep -h 'FLW-09[68][0-2]' $(@D)/place.log $(@D)/area.log
	@cat $(@D)/place_timing.txt

# ROUTING
# Plain fill cells only, as release 1.0 has them
ECO_FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

eco-route: $(ECO_CHANNEL)/3_route.odb

$(STAMPS)/eco-route.sha: FORCE $(ECO_CHANNEL)/2_place.odb
	$(call content_stamp,$(ECO_CHANNEL)/2_place.odb $(ECO_SCRIPTS)/route.tcl)

$(ECO_CHANNEL)/3_route.odb: $(STAMPS)/eco-route.sha
	rm -f $@
	FILL_CELLS="$(ECO_FILL_CELLS)" $(ECO_LAYOUT) $(ECO_SCRIPTS)/route.tcl > $(@D)/route.log 2>&1 \
	  || (tail -20 $(@D)/route.log; exit 1)
	@grep 'FLW-097' $(@D)/route.log
	@cat $(@D)/route_timing.txt

# FINAL
# The routed result becomes the filled database of a flow variant of its
# own, and the stock flow's final report and stream give the hand-off files
# as the channel-gds target does.
ECO_WORK := $(abspath $(ECO_CHANNEL)/orfs)
ECO_RESULTS := $(ECO_WORK)/results/ihp-sg13g2/tfb_channel/release_1_1
ECO_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CHANNEL_CONFIG) \
  WORK_HOME=$(ECO_WORK) FLOW_VARIANT=release_1_1
ECO_FINAL := $(ECO_CHANNEL)/final

eco-gds: $(ECO_FINAL)/tfb_channel.gds

$(STAMPS)/eco-gds.sha: FORCE $(ECO_CHANNEL)/3_route.odb
	$(call content_stamp,$(ECO_CHANNEL)/3_route.odb $(addprefix flow/tfb_channel/,final_timing.tcl \
	  corner_spef.tcl sram_inputs.tcl gds_dates.py))

$(ECO_FINAL)/tfb_channel.gds: $(STAMPS)/eco-gds.sha
	rm -rf $(ECO_WORK) $(@D)
	@mkdir -p $(ECO_RESULTS) $(@D)
	cp $(ECO_CHANNEL)/3_route.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(CHANNEL_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(CHANNEL_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report do-gds > $(@D)/flow.log 2>&1 || (tail -20 $(@D)/flow.log; exit 1)
	cp $(ECO_RESULTS)/6_final.def $(@D)/tfb_channel.def
	cp $(ECO_RESULTS)/6_final.v $(@D)/tfb_channel.v
	cp $(ECO_RESULTS)/6_final.sdc $(@D)/tfb_channel.sdc
	cp $(ECO_RESULTS)/6_final.spef $(@D)/tfb_channel.spef
	FINAL_DB=$(ECO_RESULTS)/6_final.odb REPORT_DIR=$(abspath $(@D)) $(LAYOUT_COMMAND) \
	  flow/tfb_channel/final_timing.tcl > $(@D)/final_timing.log 2>&1 || (tail -20 $(@D)/final_timing.log; exit 1)
	@cat $(@D)/timing_summary.txt
	@tail -1 $(@D)/sram_inputs.txt
	python3 flow/tfb_channel/gds_dates.py $(ECO_RESULTS)/6_final.gds $@

# VIEWS
# As channel-views writes them, each corner in a session of its own
ECO_VIEWS := $(ECO_CHANNEL)/views
ECO_VIEW_DB := $(ECO_RESULTS)/6_final.odb

eco-views: $(ECO_VIEWS)/tfb_channel.lef

$(STAMPS)/eco-views.sha: FORCE $(ECO_FINAL)/tfb_channel.gds
	$(call content_stamp,$(ECO_VIEW_DB) flow/tfb_channel/views.tcl flow/tfb_channel/share.tcl \
	  flow/tfb_channel/corner_spef.tcl constraints/tfb_channel_flow.sdc $(CHANNEL_SDC))

$(ECO_VIEWS)/tfb_channel.lef: $(STAMPS)/eco-views.sha
	rm -rf $(@D)
	@mkdir -p $(@D)
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(@D) VIEW_DB=$(ECO_VIEW_DB) \
	    $(LAYOUT_COMMAND) flow/tfb_channel/views.tcl > $(@D)/$$corner.log 2>&1 \
	    || { tail -20 $(@D)/$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	  for corner in slow fast; do \
	    SHARE_MODE=$$mode VIEW_CORNER=$$corner VIEW_DIR=$(@D) VIEW_DB=$(ECO_VIEW_DB) \
	      $(LAYOUT_COMMAND) flow/tfb_channel/share.tcl > $(@D)/share_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(@D)/share_$${mode}_$$corner.log; exit 1; }; \
	    tail -1 $(@D)/share_$${mode}_$$corner.log; \
	  done; \
	done

# LEF PINS
# The partition's abstract must keep release 1.0's pins, shape for shape.
eco-lef-check: $(ECO_VIEWS)/tfb_channel.lef
	python3 $(ECO_SCRIPTS)/lef_pins.py $(CHANNEL)/views/tfb_channel.lef $<

# A copy of the abstract with one pin a track off
eco-lef-check-bad: $(ECO_VIEWS)/tfb_channel.lef
	@mkdir -p $(CHECKS)/eco_lef_bad
	python3 $(ECO_SCRIPTS)/lef_pins.py --shift 'reg_wdata[3]' $< $(CHECKS)/eco_lef_bad/tfb_channel.lef
	$(call expect_failure,python3 $(ECO_SCRIPTS)/lef_pins.py $(CHANNEL)/views/tfb_channel.lef \
	  $(CHECKS)/eco_lef_bad/tfb_channel.lef,'FAIL lef-pins')

# FROZEN CELLS
# Cells added, removed, resized and moved between the start and the final
# layout, for the except list of the sign-off configuration.
eco-frozen: $(ECO_CHANNEL)/frozen.toml

# The sign-off configuration includes a committed copy of the table, which
# its rebuilt check compares with this one.
$(ECO_CHANNEL)/frozen.toml: $(ECO_FINAL)/tfb_channel.gds $(ECO_SCRIPTS)/frozen_cells.py
	python3 $(ECO_SCRIPTS)/frozen_cells.py $(CHANNEL_FINAL)/tfb_channel.def $(ECO_FINAL)/tfb_channel.def \
	  $(ECO_CHANNEL)/frozen_except.txt $@ $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# PICTURE
# The patched region, for the run record
eco-picture: runs/tfb_channel_eco_patch.png

runs/tfb_channel_eco_patch.png: $(ECO_FINAL)/patch.png
	cp $< $@

$(ECO_FINAL)/patch.png: $(ECO_FINAL)/tfb_channel.gds $(ECO_SCRIPTS)/picture.tcl
	PICTURE_LEFS="$(CHANNEL_PICTURE_LEFS)" PICTURE_DEF=$(ECO_FINAL)/tfb_channel.def PICTURE_PNG=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit $(ECO_SCRIPTS)/picture.tcl > $(ECO_FINAL)/picture.log 2>&1 \
	  || { tail -20 $(ECO_FINAL)/picture.log; exit 1; }
