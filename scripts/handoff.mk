# HAND-OFF
# Netlists and parasitics come from the sign-off runs, so the target fails
# until both runs have judged the layouts and views that it copies.
.PHONY: handoff handoff-pins

HANDOFF := build/handoff
HANDOFF_CHANNEL_SIGNOFF ?= $(CHANNEL_SIGNOFF_OUT)
HANDOFF_TOP_SIGNOFF ?= $(SIGNOFF_OUT)/tfb_core
HANDOFF_ACCEPT ?= PASS
HANDOFF_SDC := constraints/tfb_channel.sdc constraints/tfb_channel_shift.sdc \
  constraints/tfb_core.sdc constraints/tfb_core_shift.sdc
HANDOFF_BUDGETS := constraints/tfb_channel_budgets.tcl

# Kit libraries and the sign-off run's parasitics, by corner
HANDOFF_slow_LIBS := $(PDK_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_SRAM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
HANDOFF_typ_LIBS := $(PDK_CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PDK_SRAM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(PDK_SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
HANDOFF_fast_LIBS := $(PDK_CELLS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PDK_SRAM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $(PDK_SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib

# The views targets write each corner's timing view in a session of its own.
handoff: $(CHANNEL)/views/tfb_channel.lef $(TOP)/views/tfb_core.lef $(TOP)/final/tfb_core_flat.gds \
  $(HANDOFF_SDC) $(HANDOFF_BUDGETS) doc/budgets.rst doc/integration.rst
	HANDOFF_DIR=$(HANDOFF) HANDOFF_ACCEPT="$(HANDOFF_ACCEPT)" \
	  CHANNEL_SIGNOFF=$(HANDOFF_CHANNEL_SIGNOFF) CORE_SIGNOFF=$(HANDOFF_TOP_SIGNOFF) \
	  CHANNEL_GDS=$(CHANNEL_FINAL)/tfb_channel.gds CORE_GDS=$(TOP)/final/tfb_core.gds \
	  CORE_FLAT_GDS=$(TOP)/final/tfb_core_flat.gds \
	  CHANNEL_VIEWS_DIR=$(CHANNEL)/views CORE_VIEWS_DIR=$(TOP)/views \
	  CHANNEL_EXTRAS="$(wildcard $(CHANNEL)/views/tfb_channel_share_*.tcl)" \
	  SDC_FILES="$(HANDOFF_SDC)" BUDGET_FILE=$(HANDOFF_BUDGETS) BUDGET_DOC=doc/budgets.rst \
	  NOTES=doc/integration.rst TECH_LEF=$(CHECK_TECH_LEF) READ_THREADS=$(CHECK_THREADS) \
	  LIBS_slow="$(HANDOFF_slow_LIBS)" LIBS_typ="$(HANDOFF_typ_LIBS)" LIBS_fast="$(HANDOFF_fast_LIBS)" \
	  SPEF_slow=slow_1p08V_125C SPEF_typ=typ_1p20V_25C SPEF_fast=fast_1p32V_m40C \
	  scripts/handoff.sh

# The outline and pin tables of the integration notes, from the LEFs
handoff-pins: $(TOP)/views/tfb_core.lef $(CHANNEL)/views/tfb_channel.lef
	python3 scripts/handoff_pins.py doc/integration.rst $^
