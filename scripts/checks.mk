# PROJECT CHECKS
# What the sign-off command does not measure. Each check exits non-zero on a
# miss, and each has a bad input in tests/cases whose failure is expected.
.PHONY: checks checks-bad check-four-state check-scan-shift check-tm2-spacing \
  check-utilization check-spare-cells check-port-nets check-flat-timing check-clock-skew \
  check-ir-split check-budget-sources check-reset-arrival check-reset-arrival-bad \
  check-four-state-bad check-scan-shift-bad check-scan-shift-spare-bad check-floorplan-spare-bad \
  check-tm2-spacing-bad check-utilization-bad check-spare-cells-bad check-spare-cells-used-bad check-port-nets-bad \
  check-flat-timing-bad check-clock-skew-bad check-ir-split-bad \
  check-flat-budgets-bad check-budget-sources-bad

CHECKS := build/checks
CHECK_THREADS := 3

checks: check-four-state check-scan-shift check-tm2-spacing check-utilization \
  check-spare-cells check-port-nets check-budget-sources check-flat-timing check-clock-skew \
  check-reset-arrival check-reset-delay check-core-reset-delay check-ir-split

checks-bad: check-four-state-bad check-scan-shift-bad check-scan-shift-spare-bad \
  check-floorplan-spare-bad check-tm2-spacing-bad check-utilization-bad check-spare-cells-bad \
  check-spare-cells-used-bad check-port-nets-bad check-budget-sources-bad check-flat-timing-bad check-flat-budgets-bad \
  check-clock-skew-bad check-reset-arrival-bad check-reset-delay-bad check-core-reset-delay-bad check-ir-split-bad check-handoff-changes-bad check-release-1x-bad \
  check-gds-layers-bad check-strict-antenna-bad check-flat-drc-bad

# Each check takes up to CHECK_THREADS threads, so they run one at a time,
# and so do the flat timing sessions.
.NOTPARALLEL: checks checks-bad check-flat-timing check-clock-skew check-reset-arrival

# A bad-input target passes only when the check fails with the expected
# message, so a check that breaks for another reason is not taken as seen.
define expect_failure
	@mkdir -p $(CHECKS)
	@if ( $(1) ) > $(CHECKS)/$@.log 2>&1; then \
	  cat $(CHECKS)/$@.log; echo "UNEXPECTED PASS $@"; exit 1; \
	elif grep -q $(2) $(CHECKS)/$@.log; then \
	  grep -e '^FAIL' -e $(2) $(CHECKS)/$@.log | head -8; echo "EXPECTED FAIL $@"; \
	else \
	  tail -20 $(CHECKS)/$@.log; echo "WRONG FAILURE $@, wanted $(2)"; exit 1; \
	fi
endef

# KIT FILES
PDK_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
PDK_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECK_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CHECK_CELL_LEFS := $(CHECK_TECH_LEF) $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_SRAM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
CHECK_CHANNEL_LEF ?= build/tfb_channel/views/tfb_channel.lef
CHECK_TOP_LEFS := $(CHECK_CELL_LEFS) $(PDK_SRAM)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $(CHECK_CHANNEL_LEF)

# LATEST LAYOUT OF EACH LEVEL
# The routed level once it exists, else the placed one.
latest_def = $(firstword $(wildcard build/$(1)/final/$(1).def) build/$(1)/place/$(1).def)
latest_layout = $(firstword $(wildcard build/$(1)/final/$(1).gds build/$(1)/final/$(1).def) build/$(1)/place/$(1).def)
CHECK_CHANNEL_DEF ?= $(call latest_def,tfb_channel)
CHECK_TOP_DEF ?= $(call latest_def,tfb_core)
CHECK_CHANNEL_LAYOUT ?= $(call latest_layout,tfb_channel)
CHECK_TOP_LAYOUT ?= $(call latest_layout,tfb_core)
FINAL_CHANNEL_DEF ?= build/tfb_channel/final/tfb_channel.def
FINAL_TOP_DEF ?= build/tfb_core/final/tfb_core.def
PLACED_CHANNEL_DEF ?= build/tfb_channel/place/tfb_channel.def

# FOUR-STATE SIMULATION
# The RTL from power-up with both resets at their minimum lengths.
FOUR_STATE_DESIGN ?= design.json
FOUR_STATE_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(FOUR_STATE_DESIGN)'))['files']))")

check-four-state:
	tools/four_state.sh $(CHECKS)/four_state tests/cases/four_state_tb.sv $(FOUR_STATE_RTL)

# The same run with the lock flag's reset taken out of a copy of the RTL.
check-four-state-bad:
	rm -rf $(CHECKS)/four_state_bad
	mkdir -p $(CHECKS)/four_state_bad
	cp -r rtl $(CHECKS)/four_state_bad/
	patch -s -d $(CHECKS)/four_state_bad -p1 < tests/cases/four_state_lock_reset_removed.patch
	$(call expect_failure,tools/four_state.sh $(CHECKS)/four_state_bad/run tests/cases/four_state_tb.sv \
	  $(addprefix $(CHECKS)/four_state_bad/,$(FOUR_STATE_RTL)),'is xxxx')

# SCAN SHIFT
# Every chain of the top and of the four partition instances, on the routed
# netlists once they exist, else on the placed ones.
SCAN_CHANNEL_NETLIST = $(firstword $(wildcard build/tfb_channel/final/tfb_channel.v) build/tfb_channel/place/tfb_channel.v)
SCAN_TOP_NETLIST = $(firstword $(wildcard build/tfb_core/final/tfb_core.v) build/tfb_core/place/tfb_core.v)

check-scan-shift:
	scripts/scan_shift.sh $(CHECKS)/scan $(SCAN_CHANNEL_NETLIST) $(SCAN_TOP_NETLIST)

# The partition with the scan input of its first stitched flop tied low.
# Spare flops are passed over, since their scan inputs are tied already.
check-scan-shift-bad:
	mkdir -p $(CHECKS)/scan_bad
	sed -f tests/cases/scan_cut_functional_link.sed $(SCAN_CHANNEL_NETLIST) > $(CHECKS)/scan_bad/tfb_channel_cut.v
	$(call expect_failure,scripts/scan_shift.sh $(CHECKS)/scan_bad/run $(CHECKS)/scan_bad/tfb_channel_cut.v \
	  $(SCAN_TOP_NETLIST),'no bit of the pattern came out')

# One spare flop of the partition clocked from clk_core and left off the
# chains, in the netlist and in the placed DEF of the floorplan check.
check-scan-shift-spare-bad:
	mkdir -p $(CHECKS)/scan_spare_bad
	sed -f tests/cases/spare_flop_clocked.sed $(SCAN_CHANNEL_NETLIST) > $(CHECKS)/scan_spare_bad/tfb_channel_clocked.v
	$(call expect_failure,scripts/scan_shift.sh $(CHECKS)/scan_spare_bad/run $(CHECKS)/scan_spare_bad/tfb_channel_clocked.v \
	  $(SCAN_TOP_NETLIST),'clocked spare flops: spare_m000_sdff_0')

check-floorplan-spare-bad:
	mkdir -p $(CHECKS)/floorplan_spare_bad
	sed -f tests/cases/spare_flop_clocked_def.sed $(PLACED_CHANNEL_DEF) > $(CHECKS)/floorplan_spare_bad/tfb_channel.def
	$(call expect_failure,PLACED_DEF=$(CHECKS)/floorplan_spare_bad/tfb_channel.def FLOW_CONFIG=flow/tfb_channel/config.mk \
	  openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl,'spare flop spare_m000_sdff_0 is clocked but on no chain')

# TOPMETAL2 SPACING
check-tm2-spacing:
	python3 scripts/tm2_spacing.py $(addprefix --lef ,$(CHECK_TOP_LEFS)) \
	  $(CHECK_CHANNEL_LAYOUT) $(CHECK_TOP_LAYOUT)

check-tm2-spacing-bad:
	$(call expect_failure,python3 scripts/tm2_spacing.py tests/cases/tm2_too_close.gds,'4.000 um over 100.0 um')

# UTILIZATION
# The partition is sized to 52%, which a routed figure meets when it rounds
# to 52. The top's core is set by the strip that the partitions fill, so it
# has an upper limit only.
CHANNEL_UTILIZATION := 51.5 52.5
TOP_UTILIZATION := 0 60

utilization = UTIL_LEVEL=$(1) UTIL_DEF=$(2) UTIL_MIN=$(word 1,$(3)) UTIL_MAX=$(word 2,$(3)) UTIL_LEFS="$(4)" \
  openroad -no_init -no_splash -threads 1 -exit scripts/utilization.tcl > $(CHECKS)/$(5).log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL)' $(CHECKS)/$(5).log; exit $$status

check-utilization:
	@mkdir -p $(CHECKS)
	@$(call utilization,tfb_channel,$(CHECK_CHANNEL_DEF),$(CHANNEL_UTILIZATION),$(CHECK_CELL_LEFS),utilization_tfb_channel)
	@$(call utilization,tfb_core,$(CHECK_TOP_DEF),$(TOP_UTILIZATION),$(CHECK_TOP_LEFS),utilization_tfb_core)

check-utilization-bad:
	$(call expect_failure,$(call utilization,tfb_channel,tests/cases/utilization_dense.def,$(CHANNEL_UTILIZATION),$(CHECK_CELL_LEFS),utilization_dense),'87.1%')

# SPARE CELLS
# Each level's routed DEF. The list of spare cells that the hand-off copies
# is written to $(CHECKS)/spare_cells_<level>.csv.
SPARE_REACH_LIMIT := 110

# A metal-only change that wires spares in names them, one a line, in a file
# given as SPARE_USED; the tie and open-output items then leave them out.
SPARE_USED ?=

check-spare-cells:
	python3 -B scripts/spare_cells.py $(addprefix --lef ,$(CHECK_TOP_LEFS)) --limit $(SPARE_REACH_LIMIT) \
	  --csv-dir $(CHECKS) $(if $(SPARE_USED),--used $(SPARE_USED)) $(FINAL_CHANNEL_DEF) $(FINAL_TOP_DEF)

# The partition with module spare_m002 taken out, and the output of a spare
# inverter of spare_m004 wired to a NAND2 input of spare_m003.
check-spare-cells-bad:
	mkdir -p $(CHECKS)/spare_bad
	sed -f tests/cases/spare_cells_faults.sed $(FINAL_CHANNEL_DEF) > $(CHECKS)/spare_bad/tfb_channel.def
	$(call expect_failure,python3 -B scripts/spare_cells.py $(addprefix --lef ,$(CHECK_CELL_LEFS)) --limit $(SPARE_REACH_LIMIT) \
	  --csv-dir $(CHECKS)/spare_bad $(CHECKS)/spare_bad/tfb_channel.def,'over $(SPARE_REACH_LIMIT) um')
	@grep -q 'spare output spare_m004_inv_0/Y drives' $(CHECKS)/$@.log \
	  && grep -q 'spare input spare_m003_nand2_0/A is not on a tie cell of spare_m003' $(CHECKS)/$@.log \
	  || { echo "WRONG FAILURE $@, wanted the wired spare output and input too"; exit 1; }

# The partition with the output of a spare inverter of spare_m004 wired to
# a NAND2 input of spare_m003. Listed as used, both pass; with the NAND2
# left off the list and a name that is no spare, the check fails on both.
check-spare-cells-used-bad:
	mkdir -p $(CHECKS)/spare_used
	sed -f tests/cases/spare_cells_wired.sed $(FINAL_CHANNEL_DEF) > $(CHECKS)/spare_used/tfb_channel.def
	python3 -B scripts/spare_cells.py $(addprefix --lef ,$(CHECK_CELL_LEFS)) --limit $(SPARE_REACH_LIMIT) \
	  --csv-dir $(CHECKS)/spare_used --used tests/cases/spare_cells_used.txt $(CHECKS)/spare_used/tfb_channel.def \
	  > $(CHECKS)/spare_used/listed.log 2>&1 || { cat $(CHECKS)/spare_used/listed.log; echo "UNEXPECTED FAIL $@ with both spares listed"; exit 1; }
	grep -e 'in use' -e '^PASS' $(CHECKS)/spare_used/listed.log
	$(call expect_failure,python3 -B scripts/spare_cells.py $(addprefix --lef ,$(CHECK_CELL_LEFS)) --limit $(SPARE_REACH_LIMIT) \
	  --csv-dir $(CHECKS)/spare_used --used tests/cases/spare_cells_used_bad.txt $(CHECKS)/spare_used/tfb_channel.def,'spare_m999_inv_0 is a spare cell at no level')
	@grep -q 'spare input spare_m003_nand2_0/A is not on a tie cell of spare_m003' $(CHECKS)/$@.log \
	  || { echo "WRONG FAILURE $@, wanted the unlisted NAND2 input too"; exit 1; }

# PORT NETS
# The placer buffers every port but the clocks and the ports that the
# constraints hold constant, so each level's constraints go with its DEF.
PORT_NETS_SDCS := tfb_channel=constraints/tfb_channel.sdc tfb_core=constraints/tfb_core.sdc

check-port-nets:
	python3 -B scripts/port_nets.py $(addprefix --lef ,$(CHECK_TOP_LEFS)) $(addprefix --sdc ,$(PORT_NETS_SDCS)) \
	  $(FINAL_CHANNEL_DEF) $(FINAL_TOP_DEF)

# The partition with a spare NAND2 input on the chan_ready net between the
# port buffer and the pin, and a spare NOR2 input on the cfg_valid port net.
check-port-nets-bad:
	mkdir -p $(CHECKS)/port_nets_bad
	sed -f tests/cases/port_nets_faults.sed $(FINAL_CHANNEL_DEF) > $(CHECKS)/port_nets_bad/tfb_channel.def
	$(call expect_failure,python3 -B scripts/port_nets.py $(addprefix --lef ,$(CHECK_CELL_LEFS)) $(addprefix --sdc ,$(PORT_NETS_SDCS)) \
	  $(CHECKS)/port_nets_bad/tfb_channel.def,'output chan_ready: spare_m000_nand2_0/A')
	@grep -q 'input cfg_valid: spare_m000_nor2_0/A' $(CHECKS)/$@.log \
	  || { echo "WRONG FAILURE $@, wanted the cfg_valid load too"; exit 1; }

# BUDGET SOURCES
# The partition's SDCs and the top's read the budget file. The partition's
# sign-off configuration states the same budgets as port limits.
BUDGET_CONFIG ?= signoff/tfb_channel.toml

check-budget-sources:
	python3 scripts/budget_sources.py $(BUDGETS) signoff/tfb_channel.limits.toml $(BUDGET_CONFIG)

check-budget-sources-bad:
	$(call expect_failure,python3 scripts/budget_sources.py $(BUDGETS) tests/cases/budget_sources_first.toml,'func cfg_bus: cfg_gain')

# FLAT TIMING
# Both levels' routed netlists with their extracted parasitics, the partition
# under each instance path. Until the sign-off runs have written them, the
# placed netlists stand in without parasitics.
SIGNOFF_OUT := build/signoff
FLAT_CHANNEL_OUT ?= $(SIGNOFF_OUT)/tfb_channel
FLAT_TOP_OUT ?= $(SIGNOFF_OUT)/tfb_core
FLAT_ROUTED = $(and $(wildcard $(FLAT_CHANNEL_OUT)/layout/final.v),$(wildcard $(FLAT_TOP_OUT)/layout/final.v))
FLAT_CHANNEL_NETLIST = $(if $(FLAT_ROUTED),$(FLAT_CHANNEL_OUT)/layout/final.v,build/tfb_channel/place/tfb_channel.v)
FLAT_TOP_NETLIST = $(if $(FLAT_ROUTED),$(FLAT_TOP_OUT)/layout/final.v,build/tfb_core/place/tfb_core.v)
flat_spef = $(if $(FLAT_ROUTED),$(1)/parasitics/$(2).spef)

FLAT_slow_CORNER := slow_1p08V_125C
FLAT_fast_CORNER := fast_1p32V_m40C
FLAT_slow_LIBS := $(PDK_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_SRAM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
FLAT_fast_LIBS := $(PDK_CELLS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PDK_SRAM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $(PDK_SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
FLAT_func_SDC := constraints/tfb_core.sdc
FLAT_shift_SDC := constraints/tfb_core_shift.sdc
FLAT_RESULTS := $(foreach run,slow_func slow_shift fast_func fast_shift,$(CHECKS)/flat/$(run).txt)

# Copies of the netlists and parasitics in which no instance shares a net's
# name, which the timer would misread in the SPEF.
FLAT_NAMES := $(CHECKS)/flat/names
flat_copies = $(if $(FLAT_ROUTED),$(foreach corner,slow fast,--spef $(call flat_spef,$(1),$(FLAT_$(corner)_CORNER)) $(FLAT_NAMES)/$(2)_$(corner).spef))

$(FLAT_NAMES)/done: FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)
	python3 scripts/flat_names.py $(FLAT_CHANNEL_NETLIST) $(FLAT_NAMES)/channel.v $(call flat_copies,$(FLAT_CHANNEL_OUT),channel)
	python3 scripts/flat_names.py $(FLAT_TOP_NETLIST) $(FLAT_NAMES)/top.v $(call flat_copies,$(FLAT_TOP_OUT),top)
	@touch $@

flat_run = PROJECT_DIR=$(CURDIR) FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_RESULT=$(3) FLAT_SDC="$(4)" FLAT_LIBS="$(FLAT_$(1)_LIBS)" \
  FLAT_CHANNEL_NETLIST=$(FLAT_NAMES)/channel.v FLAT_TOP_NETLIST=$(FLAT_NAMES)/top.v \
  FLAT_CHANNEL_SPEF=$(if $(FLAT_ROUTED),$(FLAT_NAMES)/channel_$(1).spef) \
  FLAT_TOP_SPEF=$(if $(FLAT_ROUTED),$(FLAT_NAMES)/top_$(1).spef) \
  sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl

$(CHECKS)/flat/%.txt: $(FLAT_NAMES)/done
	@rm -f $@
	$(call flat_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$@,$(FLAT_$(word 2,$(subst _, ,$*))_SDC)) \
	  > $(@D)/$*.log 2>&1 || (grep -v '^Warning' $(@D)/$*.log | tail -20; exit 1)
	@grep -E '^(slow|fast) ' $(@D)/$*.log

check-flat-timing: $(FLAT_RESULTS)
	python3 scripts/flat_summary.py --csv $(CHECKS)/flat/boundary.csv $^ > $(CHECKS)/flat/summary.txt; \
	  status=$$?; cat $(CHECKS)/flat/summary.txt; exit $$status

# A tightened budget in a copy of the figures of the last slow functional
# run of check-flat-timing.
check-flat-budgets-bad:
	@mkdir -p $(CHECKS)/flat_bad
	sed -f tests/cases/flat_budget_tight.sed $(CHECKS)/flat/slow_func.txt > $(CHECKS)/flat_bad/budget_tight.txt
	$(call expect_failure,python3 scripts/flat_summary.py $(CHECKS)/flat_bad/budget_tight.txt,'cfg_bus: max .* over its budget of 1 ns')

# The functional constraints with the core clock cut to 4 ns.
check-flat-timing-bad: $(FLAT_NAMES)/done
	mkdir -p $(CHECKS)/flat_bad
	sed -f tests/cases/flat_timing_4ns.sed $(FLAT_func_SDC) > $(CHECKS)/flat_bad/tfb_core_4ns.sdc
	$(call flat_run,slow,func,$(CHECKS)/flat_bad/slow_func.txt,$(CHECKS)/flat_bad/tfb_core_4ns.sdc) \
	  > $(CHECKS)/flat_bad/slow_func.log 2>&1
	$(call expect_failure,python3 scripts/flat_summary.py $(CHECKS)/flat_bad/slow_func.txt,'FAIL flat-timing setup misses')

# CLOCK SKEW
# From the flat runs. The partition budgets allow 300 ps between the clock
# arrivals of the two registers of a boundary path.
CLOCK_SKEW_LIMIT := 0.300

check-clock-skew: $(FLAT_RESULTS)
	python3 scripts/flat_summary.py --skew $(CLOCK_SKEW_LIMIT) $^

check-clock-skew-bad:
	$(call expect_failure,python3 scripts/flat_summary.py --skew $(CLOCK_SKEW_LIMIT) tests/cases/clock_skew_late_partition.txt,'clocked 420 ps')

# RESET ARRIVAL
# Flat timing of the raw reset to each synchronizer's first stage against
# that stage's clock, at both corners. An edge at the core's pins must never
# take a fall that comes after it, and the first edge after the fall that
# misses it must be the only one.
RESET_ARRIVAL_LOGS := $(foreach corner,slow fast,$(CHECKS)/reset_arrival/$(corner).log)

reset_arrival_run = FLAT_CORNER=$(1) FLAT_LIBS="$(FLAT_$(1)_LIBS)" \
  FLAT_CHANNEL_NETLIST=$(FLAT_NAMES)/channel.v FLAT_TOP_NETLIST=$(FLAT_NAMES)/top.v \
  FLAT_CHANNEL_SPEF=$(if $(FLAT_ROUTED),$(FLAT_NAMES)/channel_$(1).spef) \
  FLAT_TOP_SPEF=$(if $(FLAT_ROUTED),$(FLAT_NAMES)/top_$(1).spef) RESET_ARRIVAL_SDC="$(2)" \
  sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/reset_arrival.tcl

$(CHECKS)/reset_arrival/%.log: $(FLAT_NAMES)/done
	@mkdir -p $(@D)
	@rm -f $@
	$(call reset_arrival_run,$*,) > $@.partial 2>&1 || (grep -v '^Warning' $@.partial | tail -20; exit 1)
	@mv $@.partial $@

check-reset-arrival: $(RESET_ARRIVAL_LOGS)
	python3 scripts/reset_arrival.py $^

# The same at the slow corner with the raw reset 4 ns later at every
# synchronizer, as from a slower distribution along the strip.
check-reset-arrival-bad: $(FLAT_NAMES)/done
	@mkdir -p $(CHECKS)/reset_arrival_bad
	$(call reset_arrival_run,slow,tests/cases/reset_arrival_late.sdc) > $(CHECKS)/reset_arrival_bad/slow.log 2>&1
	$(call expect_failure,python3 scripts/reset_arrival.py $(CHECKS)/reset_arrival_bad/slow.log,'may miss it')

# IR-DROP SPLIT
IR_CHANNEL_REPORT ?= $(SIGNOFF_OUT)/tfb_channel/report.json
IR_TOP_REPORT ?= $(SIGNOFF_OUT)/tfb_core/report.json
IR_CHANNEL_NAME ?= tfb_channel
IR_TOP_NAME ?= tfb_core

check-ir-split:
	python3 scripts/ir_split.py --partition $(IR_CHANNEL_REPORT) --top $(IR_TOP_REPORT) \
	  --partition-name $(IR_CHANNEL_NAME) --top-name $(IR_TOP_NAME)

check-ir-split-bad:
	$(call expect_failure,python3 scripts/ir_split.py --partition tests/cases/ir_split_partition.json \
	  --top tests/cases/ir_split_top.json,'tfb_channel over 1.5')

# GDS LAYERS
# Release 2.1 changes release 2.0's routed partition in metal only. Every
# layer on which the two partition GDS files differ is listed in
# $(CHECKS)/gds_layers.txt for the run record.
.PHONY: check-gds-layers check-gds-layers-bad

GDS_LAYERS_START ?= build/tfb_channel/final/tfb_channel.gds
GDS_LAYERS_FINAL ?= build/release_2_1/tfb_channel_metal/final/tfb_channel.gds
GDS_LAYERS_ALLOW ?= Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
GDS_LAYERS_NAMES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

gds_layers = klayout -b -r scripts/gds_layers.py -rd start=$(1) -rd final=$(2) -rd allow="$(GDS_LAYERS_ALLOW)" \
  -rd layer_names=$(GDS_LAYERS_NAMES) -rd threads=$(CHECK_THREADS) $(if $(3),-rd report=$(3))

check-gds-layers:
	@mkdir -p $(CHECKS)
	$(call gds_layers,$(GDS_LAYERS_START),$(GDS_LAYERS_FINAL),$(CHECKS)/gds_layers.txt)

# A copy of the start with an Activ box added, a TopMetal1 strap moved by
# 1 um and a Metal2 box added, against the start itself. The expected line
# holds a comma, so it is passed to expect_failure as a variable.
GDS_LAYERS_BAD_FAILURE := 'differ: Activ.drawing 1/0, TopMetal1.drawing 126/0'

check-gds-layers-bad:
	mkdir -p $(CHECKS)/gds_layers_bad
	klayout -b -r tests/cases/gds_layers_base_change.py -rd source=$(GDS_LAYERS_START) \
	  -rd target=$(CHECKS)/gds_layers_bad/tfb_channel.gds
	$(call expect_failure,$(call gds_layers,$(GDS_LAYERS_START),$(CHECKS)/gds_layers_bad/tfb_channel.gds),$(GDS_LAYERS_BAD_FAILURE))

# STRICT ANTENNA DECK ON THE FLAT GDS
# The kit's antenna deck counts a diffusion that only an upper metal joins
# as a diode on the lower metals too, which passes partition nets that the
# top joins on its own metals. scripts/strict_antenna.py derives a stricter
# copy of the deck in the build folder and fails on any marker. It takes
# about half an hour a flat GDS on 15 threads, so it runs on its own, not
# in 'checks'. STRICT_ANTENNA_GDS names another flat GDS, such as release
# 2.1's (build/release_2_1/tfb_core_metal/final/tfb_core_flat.gds).
.PHONY: check-strict-antenna check-strict-antenna-bad

STRICT_ANTENNA_GDS ?= build/tfb_core/final/tfb_core_flat.gds
STRICT_ANTENNA_WORK ?= $(CHECKS)/strict_antenna
# The bad layout is drawn with KLayout's Python module.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

check-strict-antenna:
	python3 scripts/strict_antenna.py check $(STRICT_ANTENNA_GDS) tfb_core $(STRICT_ANTENNA_WORK)

# One gate under a Metal1 plate at a ratio of about 770, with a diffusion
# that only Metal2 joins: the kit's deck gives no marker, the strict copy
# must.
check-strict-antenna-bad:
	@mkdir -p $(CHECKS)/strict_antenna_bad
	$(KLAYOUT_PYTHON) scripts/strict_antenna.py bad $(CHECKS)/strict_antenna_bad/bad.gds
	$(call expect_failure,python3 scripts/strict_antenna.py check $(CHECKS)/strict_antenna_bad/bad.gds \
	  strict_antenna_bad $(CHECKS)/strict_antenna_bad/work,'Ant.b_Metal1 .* 1 markers')

# KIT DECK ON THE FLAT GDS
# The kit's main rules on the merged flat GDS, which no level's sign-off
# runs as a whole. It takes about 40 minutes on six parts, so it stays out
# of make checks.
.PHONY: check-flat-drc check-flat-drc-bad
FLAT_DRC_GDS ?= build/tfb_core/final/tfb_core_flat.gds
FLAT_DRC_WORK ?= $(CHECKS)/flat_drc
FLAT_DRC_PARTS ?= 6

check-flat-drc:
	@rm -rf $(FLAT_DRC_WORK)
	$(KLAYOUT_PYTHON) scripts/flat_drc.py check $(FLAT_DRC_GDS) tfb_core $(FLAT_DRC_WORK) $(FLAT_DRC_PARTS)

# Two Metal1 shapes 0.1 um apart, drawn by the script.
check-flat-drc-bad:
	@rm -rf $(CHECKS)/flat_drc_bad
	@mkdir -p $(CHECKS)/flat_drc_bad
	$(KLAYOUT_PYTHON) scripts/flat_drc.py bad $(CHECKS)/flat_drc_bad/bad.gds
	$(call expect_failure,$(KLAYOUT_PYTHON) scripts/flat_drc.py check $(CHECKS)/flat_drc_bad/bad.gds \
	  flat_drc_bad $(CHECKS)/flat_drc_bad/work 1,'markers outside the kit')

# METAL DENSITY OF THE FLAT GDS
# No fill is drawn at either level, so the kit's density rules are measured,
# not met: this runs the kit's density deck on the flat GDS and keeps its
# density table and its markers by rule in $(DENSITY_WORK). It fails only when the deck does not
# run or its table is incomplete. About 20 minutes.
.PHONY: report-density
DENSITY_GDS ?= build/tfb_core/final/tfb_core_flat.gds
DENSITY_WORK ?= $(CHECKS)/density
KIT_DRC_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

report-density:
	@rm -rf $(DENSITY_WORK); mkdir -p $(DENSITY_WORK)
	klayout -b -r $(KIT_DRC_DECKS)/density.drc -rd input=$(abspath $(DENSITY_GDS)) -rd topcell=tfb_core \
	  -rd report=$(abspath $(DENSITY_WORK))/density.lyrdb > $(DENSITY_WORK)/density.log 2>&1
	grep -o '[A-Za-z0-9]* *Density % = .*' $(DENSITY_WORK)/density.log > $(DENSITY_WORK)/density.txt || true
	@cat $(DENSITY_WORK)/density.txt
	@test "$$(grep -c 'Density %' $(DENSITY_WORK)/density.txt)" -eq 10 \
	  || { echo "FAIL report-density: the deck's table lacks layers ($(DENSITY_WORK)/density.log)"; exit 1; }
	python3 scripts/rdb_counts.py $(DENSITY_WORK)/density.lyrdb > $(DENSITY_WORK)/markers.txt \
	  || { cat $(DENSITY_WORK)/markers.txt; exit 1; }
	@cat $(DENSITY_WORK)/markers.txt
