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
