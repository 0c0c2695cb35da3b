# =============================================================================
# compact.mk  The compact derivative: tarqeq_gdc_compact
# =============================================================================

# The derivative runs this same flow in a make of its own, in a build folder
# of its own: the error interrupt's RTL (VERSION 0x0101, MISS_DEPTH 8) at
# 135 MHz with the released constraints, on a smaller outline whose settings
# flow/compact.tcl holds. The released revisions' variables keep their
# defaults, so their builds are unchanged.
#
#   make compact-TARGET     any target of this Makefile for the derivative,
#                           such as compact-place, compact-route-trial,
#                           compact-finish, compact-views, compact-fpcheck
#   make compact-classes    setup slack by path class, placed and routed
#   make signoff-compact    sign-off of the derivative and its own checks

COMPACT_TOP            := $(TOP)_compact
COMPACT_BUILD          := $(BUILD)/compact
COMPACT_SETTINGS       := flow/compact.tcl
COMPACT_SIGNOFF_CONFIG := signoff/$(COMPACT_TOP).toml

# The hand-off SPEF is extracted again from the routed DEF by OpenROAD's
# extractor: the router's own extraction reads 2.3% more capacitance than
# sign-off's on the same DEF and rules, which on the derivative's worst path
# (30 stages in the coordinate generator) put the views' slow SPEF 0.060 ns
# under sign-off's slack, past the read-back's tolerance of 0.050 ns
COMPACT_VARS = BUILD=$(COMPACT_BUILD) DESIGN=$(IRQ_DESIGN) FLOW_VARIANT=$(COMPACT_SETTINGS) \
               VIEW_EXTRACTOR=openroad \
               SIGNOFF_CONFIG=$(COMPACT_SIGNOFF_CONFIG) \
               LAYOUT_IMAGE=doc/images/$(COMPACT_TOP)_placed.png \
               LAYOUT_PICTURE=doc/images/$(COMPACT_TOP)_layout.png \
               SPARE_PICTURE=doc/images/$(COMPACT_TOP)_spares.png

COMPACT_MAKE = $(MAKE) --no-print-directory $(COMPACT_VARS)

# =============================================================================
# The flow of the derivative
# =============================================================================

# The sources are the error interrupt's patched copy, whose MISS_DEPTH
# default is 8, as sign-off reads it
compact-%: irq-src
	@$(COMPACT_MAKE) $*

# =============================================================================
# Floorplan check on a good and a bad input
# =============================================================================

# The derivative's floorplan against its own targets, and a copy of it with
# the released block's die, which must fail. CI runs it on the floorplan
# stage alone; the layout's own checks run the full check on the placement.
COMPACT_FPCHECK_DIR    := $(COMPACT_BUILD)/fpcheck
COMPACT_FLOORPLAN_DEF  := $(COMPACT_BUILD)/floorplan/$(TOP)_floorplan.def
COMPACT_FPCHECK_STAGE  := config,outline,utilization,aspect,macros,channel,pins,layers
COMPACT_FPCHECK        = $(PYTHON) scripts/check_floorplan.py --config flow/config.tcl --config $(COMPACT_SETTINGS) \
                         --lef $(LEF_FILES) --checks $(COMPACT_FPCHECK_STAGE)

compact-fpcheck-cases: compact-floorplan
	@mkdir -p $(COMPACT_FPCHECK_DIR) $(SCRIPT_CHECK_DIR)
	$(COMPACT_FPCHECK) --floorplan-def $(COMPACT_FLOORPLAN_DEF) --placed-def $(COMPACT_FLOORPLAN_DEF)
	@sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 2325600 1462860 ) ;/' $(COMPACT_FLOORPLAN_DEF) > $(COMPACT_FPCHECK_DIR)/released_die.def
	@! cmp -s $(COMPACT_FLOORPLAN_DEF) $(COMPACT_FPCHECK_DIR)/released_die.def || { echo "the bad copy is not changed"; exit 1; }
	$(call EXPECT_FAIL,$(COMPACT_FPCHECK) --floorplan-def $(COMPACT_FPCHECK_DIR)/released_die.def \
	    --placed-def $(COMPACT_FPCHECK_DIR)/released_die.def)

.PHONY: compact-fpcheck-cases

# =============================================================================
# Setup slack by path class
# =============================================================================

# At the first placement (estimates, ideal clocks) and on the routed layout
COMPACT_CLASS_DIR := $(COMPACT_BUILD)/classes

define COMPACT_CLASS_RUN
@mkdir -p $(COMPACT_CLASS_DIR)
@CLASS_ODB='$(1)' CLASS_SPEF='$(2)' CLASS_SDC=$(SDC_FUNC) CLASS_REPORT=$(COMPACT_CLASS_DIR)/$(3).rpt \
    $(PNR) flow/path_classes.tcl > $(COMPACT_CLASS_DIR)/$(3).log 2>&1 || { tail -20 $(COMPACT_CLASS_DIR)/$(3).log; exit 1; }
@cat $(COMPACT_CLASS_DIR)/$(3).rpt
endef

compact-classes-place: compact-place
	$(call COMPACT_CLASS_RUN,$(COMPACT_BUILD)/place/$(TOP)_placed.odb,,place)

compact-classes: compact-classes-place compact-finish
	$(call COMPACT_CLASS_RUN,$(COMPACT_BUILD)/finish/$(TOP)_final.odb,$(COMPACT_BUILD)/finish/$(TOP).spef,final)

.PHONY: compact-classes-place compact-classes

# =============================================================================
# Sign-off and the project's own checks
# =============================================================================

COMPACT_STAGES := compact-synth compact-gds

signoff-compact-run:
	signoff run $(COMPACT_SIGNOFF_CONFIG) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(BUILD)/signoff/$(COMPACT_TOP)

# The sub-make's checks read its own sign-off folder, so the derivative's
# run is linked there
compact-signoff-links:
	@mkdir -p $(COMPACT_BUILD)/signoff
	@ln -sfn ../../signoff/$(COMPACT_TOP) $(COMPACT_BUILD)/signoff/$(TOP)

compact-checks: irq-src compact-signoff-links
	@$(COMPACT_MAKE) backend-checks fpcheck gds views
	@$(MAKE) --no-print-directory compact-classes

compact-readback: irq-src compact-signoff-links
	@$(COMPACT_MAKE) -k handoff-readback

signoff-compact: $(COMPACT_STAGES)
	$(MAKE) --no-print-directory signoff-compact-run
	$(MAKE) --no-print-directory compact-checks
	$(MAKE) --no-print-directory compact-readback

# The derivative's RTL is the error interrupt's, whose mutants CI runs
# already, so its fast run adds the lock, design, bench and coverage under
# its own configuration
compact-signoff-fast: irq-src
	signoff run $(COMPACT_SIGNOFF_CONFIG) --only lock,design,bench,coverage --out $(BUILD)/signoff/compact_fast

.PHONY: signoff-compact-run compact-signoff-links compact-checks compact-readback signoff-compact compact-signoff-fast
