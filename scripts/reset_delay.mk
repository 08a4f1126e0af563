# RESET SIMULATION WITH DELAYS
# The routed partition with the delays of one corner, written once for each
# corner and reused by every run, with the DAC ports judged around core
# resets that fall across the clk_core period. Slow runs take the maximum
# of each delay in the file and fast runs the minimum.
.PHONY: check-reset-delay check-reset-delay-bad

RESET_DELAY := $(CHECKS)/reset_delay
RESET_DELAY_LAYOUT ?= build/tfb_channel/final/tfb_channel
RESET_DELAY_BENCH := tests/cases/reset_delay_tb.sv

# Each session takes the layout tool's four threads, so they run one at a time.
.NOTPARALLEL: check-reset-delay check-reset-delay-bad

$(RESET_DELAY)/%/tfb_channel.sdf: $(RESET_DELAY_LAYOUT).def $(RESET_DELAY_LAYOUT).spef flow/tfb_channel/sdf.tcl \
  flow/tfb_channel/corner_spef.tcl constraints/tfb_channel.sdc constraints/tfb_channel_budgets.tcl
	@rm -f $@ $(@D)/window.txt
	@mkdir -p $(@D)
	SDF_CORNER=$* SDF_LAYOUT=$(RESET_DELAY_LAYOUT) SDF_FILE=$(@D)/written.sdf SDF_WINDOW=$(@D)/window.txt \
	  $(LAYOUT_COMMAND) flow/tfb_channel/sdf.tcl > $(@D)/sdf.log 2>&1 || { tail -20 $(@D)/sdf.log; exit 1; }
	@cat $(@D)/window.txt
	mv $(@D)/written.sdf $@

reset_delay_run = tools/reset_delay.sh $(2) $(1) $(RESET_DELAY)/$(1)/tfb_channel.sdf $(RESET_DELAY)/$(1)/window.txt \
  $(3) $(RESET_DELAY_BENCH)

check-reset-delay: $(RESET_DELAY)/slow/tfb_channel.sdf $(RESET_DELAY)/fast/tfb_channel.sdf
	$(call reset_delay_run,slow,$(RESET_DELAY)/slow/run,$(RESET_DELAY_LAYOUT).v)
	$(call reset_delay_run,fast,$(RESET_DELAY)/fast/run,$(RESET_DELAY_LAYOUT).v)

# The partition with the reset pin of the dac_valid port register joined to
# the first synchronizer stage, which falls with rst_core_n at once. The
# slow SDF serves, since the edit moves no cell.
check-reset-delay-bad: $(RESET_DELAY)/slow/tfb_channel.sdf
	@mkdir -p $(RESET_DELAY)_bad
	sed -f tests/cases/reset_delay_async_clear.sed $(RESET_DELAY_LAYOUT).v > $(RESET_DELAY)_bad/tfb_channel.v
	@grep -q 'RESET_B(\\u_reset_sync.held_n )' $(RESET_DELAY)_bad/tfb_channel.v \
	  || { echo "FAIL $@: the edit found no dac_valid register"; exit 1; }
	$(call expect_failure,$(call reset_delay_run,slow,$(RESET_DELAY)_bad/run,$(RESET_DELAY)_bad/tfb_channel.v),'dac_valid changed .* outside')
