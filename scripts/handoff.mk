# HAND-OFF
# Netlists and parasitics come from the sign-off runs, so the target fails
# until both runs have judged the layouts and views that it copies.
.PHONY: handoff handoff-2.3 handoff-pins handoff-spares check-handoff-changes-bad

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

# Release 2.3 in a folder of its own. Releases 1.0 and 1.1 are handed off
# by their own commit in its worktree (make handoff-1x).
HANDOFF_2_3 := $(HANDOFF)/release_2_3

# Each level's spare-cell list, and the notes' list of both
HANDOFF_CHANNEL_SPARES := $(CHECKS)/spare_cells_tfb_channel.csv
HANDOFF_CORE_SPARES := $(CHECKS)/spare_cells_tfb_core.csv
HANDOFF_SPARES := $(HANDOFF_CHANNEL_SPARES) $(HANDOFF_CORE_SPARES)
SPARE_LIST := doc/spare_cells.csv

define handoff_release
	HANDOFF_DIR=$(1) HANDOFF_ACCEPT="$(HANDOFF_ACCEPT)" \
	  CHANNEL_SIGNOFF=$(2) CORE_SIGNOFF=$(3) CHANNEL_RUN=$(4) CORE_RUN=$(5) \
	  CHANNEL_GDS=$(6)/final/tfb_channel.gds CORE_GDS=$(7)/final/tfb_core.gds \
	  CORE_FLAT_GDS=$(7)/final/tfb_core_flat.gds \
	  CHANNEL_VIEWS_DIR=$(6)/views CORE_VIEWS_DIR=$(7)/views \
	  CHANNEL_EXTRAS="$(wildcard $(6)/views/tfb_channel_share_*.tcl)" \
	  SDC_FILES="$(HANDOFF_SDC)" BUDGET_FILE=$(HANDOFF_BUDGETS) BUDGET_DOC=doc/budgets.rst \
	  NOTES=doc/integration.rst SPARE_LIST=$(SPARE_LIST) \
	  CHANNEL_SPARES=$(HANDOFF_CHANNEL_SPARES) CORE_SPARES=$(HANDOFF_CORE_SPARES) \
	  TECH_LEF=$(CHECK_TECH_LEF) READ_THREADS=$(CHECK_THREADS) \
	  LIBS_slow="$(HANDOFF_slow_LIBS)" LIBS_typ="$(HANDOFF_typ_LIBS)" LIBS_fast="$(HANDOFF_fast_LIBS)" \
	  SPEF_slow=slow_1p08V_125C SPEF_typ=typ_1p20V_25C SPEF_fast=fast_1p32V_m40C \
	  scripts/handoff.sh
endef

handoff: handoff-2.3

handoff-2.3: $(CHANNEL)/views/tfb_channel.lef $(TOP)/views/tfb_core.lef $(TOP)/final/tfb_core_flat.gds \
  $(HANDOFF_SDC) $(HANDOFF_BUDGETS) doc/budgets.rst doc/integration.rst $(HANDOFF_SPARES)
	$(call handoff_release,$(HANDOFF_2_3),$(HANDOFF_CHANNEL_SIGNOFF),$(HANDOFF_TOP_SIGNOFF),tfb_channel,tfb_core,$(CHANNEL),$(TOP))

# SPARE CELLS
# The spare-cell check writes each level's list from its routed DEF, and runs
# again when a DEF is newer than its list. A failed check leaves no list.
$(HANDOFF_SPARES) &: $(FINAL_CHANNEL_DEF) $(FINAL_TOP_DEF)
	$(MAKE) --no-print-directory check-spare-cells || { rm -f $(HANDOFF_SPARES); exit 1; }

# The integration notes' list of every spare cell, both levels in one table
handoff-spares: $(HANDOFF_SPARES)
	awk 'NR == 1 || FNR > 1' $^ > $(SPARE_LIST)
	@echo "$(SPARE_LIST): $$(($$(wc -l < $(SPARE_LIST)) - 1)) spare cells"

# The outline and pin tables of the integration notes, from the LEFs
handoff-pins: $(TOP)/views/tfb_core.lef $(CHANNEL)/views/tfb_channel.lef
	python3 scripts/handoff_pins.py doc/integration.rst $^

# A comparison that calls the partition's changed GDS unchanged
check-handoff-changes-bad:
	$(call expect_failure,python3 scripts/handoff_changes.py --check tests/cases/handoff_changes/notes.rst \
	  tests/cases/handoff_changes/release_1_0 tests/cases/handoff_changes/release_1_1,'is not that of the manifests')
