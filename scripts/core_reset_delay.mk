# CORE RESET SIMULATION WITH DELAYS
# The routed top with its four partition instances, timed flat at one corner
# in each SDF, with the DAC ports judged at the core's pins around core
# resets that fall and rise across the clk_core period. Slow runs take the
# maximum of each delay in the file and fast runs the minimum.
.PHONY: check-core-reset-delay check-core-reset-delay-bad

CORE_RESET_DELAY := $(CHECKS)/core_reset_delay
CORE_RESET_DELAY_BENCH := tests/cases/core_reset_delay_tb.sv

# The netlists that sign-off writes from the routed DEFs, since they hold
# the antenna diodes that the parasitics name. The parasitics are the
# layout's own nominal extraction.
CORE_RESET_DELAY_CHANNEL_NETLIST ?= $(FLAT_CHANNEL_OUT)/layout/final.v
CORE_RESET_DELAY_TOP_NETLIST ?= $(FLAT_TOP_OUT)/layout/final.v
CORE_RESET_DELAY_CHANNEL_SPEF ?= build/tfb_channel/final/tfb_channel.spef
CORE_RESET_DELAY_TOP_SPEF ?= build/tfb_core/route/tfb_core.spef

# Each session takes the layout tool's four threads, so they run one at a time.
.NOTPARALLEL: check-core-reset-delay check-core-reset-delay-bad

$(CORE_RESET_DELAY)/%/tfb_core.sdf: $(CORE_RESET_DELAY_CHANNEL_NETLIST) $(CORE_RESET_DELAY_TOP_NETLIST) \
  $(CORE_RESET_DELAY_CHANNEL_SPEF) $(CORE_RESET_DELAY_TOP_SPEF) flow/tfb_core/sdf.tcl constraints/tfb_core.sdc \
  constraints/tfb_channel_budgets.tcl
	@rm -f $@ $(@D)/window.txt
	@mkdir -p $(@D)
	PROJECT_DIR=$(CURDIR) SDF_CORNER=$* SDF_FILE=$(@D)/written.sdf SDF_WINDOW=$(@D)/window.txt \
	  SDF_CHANNEL_NETLIST=$(CORE_RESET_DELAY_CHANNEL_NETLIST) SDF_TOP_NETLIST=$(CORE_RESET_DELAY_TOP_NETLIST) \
	  SDF_CHANNEL_SPEF=$(CORE_RESET_DELAY_CHANNEL_SPEF) SDF_TOP_SPEF=$(CORE_RESET_DELAY_TOP_SPEF) \
	  $(LAYOUT_COMMAND) flow/tfb_core/sdf.tcl > $(@D)/sdf.log 2>&1 || { grep -v WARNING $(@D)/sdf.log | tail -20; exit 1; }
	@cat $(@D)/window.txt
	mv $(@D)/written.sdf $@

core_reset_delay_run = tools/core_reset_delay.sh $(2) $(1) $(3) $(CORE_RESET_DELAY)/$(1)/window.txt \
  $(CORE_RESET_DELAY_CHANNEL_NETLIST) $(CORE_RESET_DELAY_TOP_NETLIST) $(CORE_RESET_DELAY_BENCH)

check-core-reset-delay: $(CORE_RESET_DELAY)/slow/tfb_core.sdf $(CORE_RESET_DELAY)/fast/tfb_core.sdf
	$(call core_reset_delay_run,slow,$(CORE_RESET_DELAY)/slow/run,$(CORE_RESET_DELAY)/slow/tfb_core.sdf)
	$(call core_reset_delay_run,fast,$(CORE_RESET_DELAY)/fast/run,$(CORE_RESET_DELAY)/fast/tfb_core.sdf)

# The slow SDF with 5 ns on the top's wire that brings rst_core_n to the
# input buffer of u_chan3, as from a reset routed the long way round. Both
# the falls and the rises then reach u_chan3 too late.
check-core-reset-delay-bad: $(CORE_RESET_DELAY)/slow/tfb_core.sdf
	@mkdir -p $(CORE_RESET_DELAY)_bad
	sed -f tests/cases/core_reset_delay_late_chan3.sed $< > $(CORE_RESET_DELAY)_bad/tfb_core.sdf
	@grep -q 'u_chan3\.input89\.A (5\.0000::5\.0000)' $(CORE_RESET_DELAY)_bad/tfb_core.sdf \
	  || { echo "FAIL $@: the edit found no reset wire of u_chan3"; exit 1; }
	$(call expect_failure,$(call core_reset_delay_run,slow,$(CORE_RESET_DELAY)_bad/run,$(CORE_RESET_DELAY)_bad/tfb_core.sdf),'u_chan3.u_reset_sync took the fall .* the first more than 3.5 ns after it')
	@grep -m 3 'u_chan3.u_reset_sync took the rise .* the first more than 3.5 ns after it' $(CHECKS)/$@.log \
	  || { echo "WRONG FAILURE $@, no rise taken too late at u_chan3"; exit 1; }
