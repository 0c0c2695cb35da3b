# =============================================================================
# handoff.mk  Read-back of the hand-off views and their tables
# =============================================================================

# The read-back reads the views that the views and eco-views targets left in
# the build folder and rebuilds none of them, so a missing view fails it

READBACK_DIR     := $(BUILD)/readback
ECO_READBACK_DIR := $(BUILD)/eco_readback

# A timing model against the netlist it was written from, with the same
# SPEF, libraries and constraints, differs only by its table lookup
READBACK_MODEL_TOLERANCE := 0.010

# The SPEF against sign-off's own extraction of the same layout, less than
# the hold slack that sign-off leaves (0.09 ns in both revisions)
READBACK_SIGNOFF_TOLERANCE := 0.050

READBACK_SESSIONS := pins_abstract pins_netlist pins_def \
                     netlist_slow netlist_typ netlist_fast \
                     liberty_slow liberty_typ liberty_fast \
                     spef_slow spef_typ spef_fast

READBACK_SETTINGS = READBACK_MODEL_TOLERANCE='$(READBACK_MODEL_TOLERANCE)' \
                    READBACK_SIGNOFF_TOLERANCE='$(READBACK_SIGNOFF_TOLERANCE)'

# =============================================================================
# Views of each revision
# =============================================================================

# $(1): views folder, $(2): routed DEF, $(3): functional SDC, $(4): sign-off report
readback_inputs = READBACK_LEF='$(1)/$(TOP).lef' READBACK_NETLIST='$(1)/$(TOP).v' \
                  READBACK_DEF='$(2)' READBACK_SPEF_SLOW='$(1)/$(TOP)_slow.spef' \
                  READBACK_SPEF_TYP='$(1)/$(TOP)_typ.spef' READBACK_SPEF_FAST='$(1)/$(TOP)_fast.spef' \
                  READBACK_LIBERTY_SLOW='$(1)/$(TOP)_slow.lib' \
                  READBACK_LIBERTY_TYP='$(1)/$(TOP)_typ.lib' \
                  READBACK_LIBERTY_FAST='$(1)/$(TOP)_fast.lib' \
                  SDC_FUNC='$(3)' SIGNOFF_REPORT='$(4)'

readback_files = $(1)/$(TOP).lef $(1)/$(TOP).v $(2) \
                 $(foreach corner,slow typ fast,$(1)/$(TOP)_$(corner).lib $(1)/$(TOP)_$(corner).spef) $(3) $(4)

BASE_READBACK_INPUTS = $(call readback_inputs,$(VIEWS_DIR),$(FINAL_DEF),$(SDC_FUNC),$(BUILD)/signoff/$(TOP)/report.json)
BASE_READBACK_FILES  = $(call readback_files,$(VIEWS_DIR),$(FINAL_DEF),$(SDC_FUNC),$(BUILD)/signoff/$(TOP)/report.json)
ECO_READBACK_INPUTS  = $(call readback_inputs,$(ECO_VIEWS_DIR),$(ECO_DEF),$(SDC_ECO_FUNC),$(BUILD)/signoff/$(ECO_TOP)/report.json)
ECO_READBACK_FILES   = $(call readback_files,$(ECO_VIEWS_DIR),$(ECO_DEF),$(SDC_ECO_FUNC),$(BUILD)/signoff/$(ECO_TOP)/report.json)

# =============================================================================
# Sessions
# =============================================================================

# One session for each check and corner. The DEF session compares the pin
# lists of the other two, and each Liberty session the netlist's slacks.
$(READBACK_DIR)/%.done: FORCE
	$(call BACKEND_RUN,$*,flow/readback.tcl,$(READBACK_DIR),$(BASE_READBACK_INPUTS) $(READBACK_SETTINGS) READBACK_DIR='$(READBACK_DIR)' READBACK_SESSION=$*)
	@touch $@

$(ECO_READBACK_DIR)/%.done: FORCE
	$(call BACKEND_RUN,$*,flow/readback.tcl,$(ECO_READBACK_DIR),$(ECO_READBACK_INPUTS) $(READBACK_SETTINGS) READBACK_DIR='$(ECO_READBACK_DIR)' READBACK_SESSION=$*)
	@touch $@

$(foreach folder,$(READBACK_DIR) $(ECO_READBACK_DIR),\
    $(eval $(folder)/pins_def.done: $(folder)/pins_abstract.done $(folder)/pins_netlist.done)\
    $(foreach corner,slow typ fast,$(eval $(folder)/liberty_$(corner).done: $(folder)/netlist_$(corner).done)))

# =============================================================================
# Summary
# =============================================================================

# Every session runs, also after one has failed, and the summary lists a
# session that left no result as failed.
# $(1): folder, $(2): revision, $(3): input files
define READBACK_RUN
@mkdir -p $(1)
@rm -f $(1)/*.done $(1)/*.rpt $(1)/*.groups $(1)/*.pins $(1)/*.txt
@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(foreach session,$(READBACK_SESSIONS),$(1)/$(session).done); \
status=$$?; \
{ printf 'revision\t%s\n' '$(2)'; \
  for file in $(3); do \
      if [ -f $$file ]; then printf 'input\t%s\t%s\n' $$file $$(sha256sum < $$file | cut -c1-16); \
      else printf 'input\t%s\tmissing\n' $$file; fi; \
  done; \
  for session in $(READBACK_SESSIONS); do \
      if [ -f $(1)/$$session.rpt ]; then cat $(1)/$$session.rpt; fi; \
      if [ ! -f $(1)/$$session.done ]; then printf 'session\t-\t%s\t-\t-\t-\t-\tFAIL\n' $$session; fi; \
  done; } > $(1)/summary.txt; \
failed=$$(grep -c 'FAIL$$' $(1)/summary.txt); \
missing=$$(grep -c 'missing$$' $(1)/summary.txt); \
if [ $$status -ne 0 ] || [ $$failed -ne 0 ] || [ $$missing -ne 0 ]; then \
    grep -e 'FAIL$$' -e 'missing$$' $(1)/summary.txt; \
    echo "$(2) read-back: $$failed failed, $$missing inputs missing, summary in $(1)/summary.txt"; exit 1; \
fi; \
echo "$(2) read-back: passed, summary in $(1)/summary.txt"
endef

handoff-readback:
	$(call READBACK_RUN,$(READBACK_DIR),base,$(BASE_READBACK_FILES))

eco-handoff-readback:
	$(call READBACK_RUN,$(ECO_READBACK_DIR),late,$(ECO_READBACK_FILES))

# =============================================================================
# Integration tables
# =============================================================================

# Run names of the sign-off runs that built the views, for the run record
HANDOFF_BASE_RUN ?= signoff-06
HANDOFF_LATE_RUN ?= eco-signoff-05

handoff-tables:
	$(KLAYOUT_PYTHON) scripts/handoff_tables.py \
	    --readback $(READBACK_DIR) --late-readback $(ECO_READBACK_DIR) \
	    --signoff $(BUILD)/signoff/$(TOP) --late-signoff $(BUILD)/signoff/$(ECO_TOP) \
	    --def $(FINAL_DEF) --late-def $(ECO_DEF) --gds $(FINAL_GDS) --late-gds $(ECO_GDS) \
	    --layers $(PLATFORM)/sg13g2.lyp --base-run $(HANDOFF_BASE_RUN) --late-run $(HANDOFF_LATE_RUN) \
	    --output runs/handoff_readback.rst

.PHONY: handoff-readback eco-handoff-readback handoff-tables
