# =============================================================================
# lp.mk  The low-power revision: tarqeq_gdc_lp and tarqeq_gdc_lp_eco
# =============================================================================

# The revision runs this same flow in a make of its own, in a build folder
# of its own: the low-power RTL (the error interrupt's copy with
# lp/tarqeq_gdc_lp.patch), the released constraints by mode, and the
# layout's power settings in flow/lp.tcl. Its base is built to the late
# read budgets (constraints/tarqeq_gdc_lp_layout.sdc), and its late revision
# is the released late pin change on that base's signed-off routed database.
#
#   make lp-TARGET     any target of this Makefile for the revision, such as
#                      lp-place, lp-route-trial, lp-finish, lp-eco, lp-views
#   make signoff-lp    sign-off of both configurations and their own checks

# LP_TOP, LP_DESIGN and the sources' copy come from lp/src.mk
LP_ECO_TOP            := $(TOP)_lp_eco
LP_BUILD              := $(BUILD)/lp
LP_SETTINGS           := flow/lp.tcl
LP_BASE_SUM           := lp/base_def.sha256
LP_SIGNOFF_CONFIG     := signoff/$(LP_TOP).toml
LP_ECO_SIGNOFF_CONFIG := signoff/$(LP_ECO_TOP).toml

# Workload power of each revision against its 0x0101 counterpart
LP_POWER_MAX := 0.90

# The late change gives each moved write input whose pin wire is longer
# than this, in um, a spare buffer beside the pin, as the 148.5 MHz grade's
# does. Without it the late revision's Liberty views read the write inputs'
# setup up to 0.025 ns slower than its netlist, past the read-back's
# tolerance of 0.010 ns, since a view gives a pin one lumped capacitance.
# The limit lies above the farthest spare chosen, 361.2 um for
# wr_axi_awready.
LP_PIN_WIRE_LIMIT := 375

# The hand-off SPEF is extracted again by OpenROAD's extractor, as for the
# compact derivative, so that the views' slack equals sign-off's
LP_VARS = BUILD=$(LP_BUILD) DESIGN=$(LP_DESIGN) FLOW_VARIANT=$(LP_SETTINGS) \
          SDC_LAYOUT=constraints/$(LP_TOP)_layout.sdc \
          SIGNOFF_CONFIG=$(LP_SIGNOFF_CONFIG) ECO_SIGNOFF_CONFIG=$(LP_ECO_SIGNOFF_CONFIG) \
          ECO_BASE_SUM=$(LP_BASE_SUM) ECO_PIN_WIRE_LIMIT=$(LP_PIN_WIRE_LIMIT) VIEW_EXTRACTOR=openroad \
          LAYOUT_IMAGE=doc/images/$(LP_TOP)_placed.png \
          LAYOUT_PICTURE=doc/images/$(LP_TOP)_layout.png \
          SPARE_PICTURE=doc/images/$(LP_TOP)_spares.png \
          ECO_PICTURE=doc/images/$(LP_ECO_TOP)_layout.png

LP_MAKE = $(MAKE) --no-print-directory $(LP_VARS)

# =============================================================================
# The flow of the revision
# =============================================================================

lp-%: lp-src
	@$(LP_MAKE) $*

# Sum of the signed-off base's DEF, which gates the late change; build/
# stands for the revision's build folder. Written once the base is signed off.
lp-base-sum: lp-finish
	@{ echo "# Signed-off routed base of tarqeq_gdc_lp, which the late change starts from;"; \
	   echo "# build/ stands for the revision's build folder. Written by make lp-base-sum."; \
	   sha256sum $(LP_BUILD)/finish/$(TOP)_final.def | sed 's| $(LP_BUILD)/| build/|'; } > $(LP_BASE_SUM)
	@cat $(LP_BASE_SUM)

.PHONY: lp-base-sum

# =============================================================================
# Setup slack by path class
# =============================================================================

# At the first placement and on the routed base, with the AXI ports timed
# again at the late budgets
LP_CLASS_DIR := $(LP_BUILD)/classes

define LP_CLASS_RUN
@mkdir -p $(LP_CLASS_DIR)
@CLASS_ODB='$(1)' CLASS_SPEF='$(2)' CLASS_SDC=$(SDC_FUNC) CLASS_LATE_SDC=$(SDC_ECO_FUNC) \
    CLASS_REPORT=$(LP_CLASS_DIR)/$(3).rpt \
    $(PNR) flow/path_classes.tcl > $(LP_CLASS_DIR)/$(3).log 2>&1 || { tail -20 $(LP_CLASS_DIR)/$(3).log; exit 1; }
@cat $(LP_CLASS_DIR)/$(3).rpt
endef

lp-classes-place: lp-place
	$(call LP_CLASS_RUN,$(LP_BUILD)/place/$(TOP)_placed.odb,,place)

lp-classes: lp-classes-place lp-finish
	$(call LP_CLASS_RUN,$(LP_BUILD)/finish/$(TOP)_final.odb,$(LP_BUILD)/finish/$(TOP).spef,final)

.PHONY: lp-classes-place lp-classes

# =============================================================================
# Sign-off and the project's own checks
# =============================================================================

LP_STAGES := lp-synth lp-gds lp-eco-gds

signoff-lp-run:
	signoff run $(LP_SIGNOFF_CONFIG) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(BUILD)/signoff/$(LP_TOP)

signoff-lp-eco-run:
	signoff run $(LP_ECO_SIGNOFF_CONFIG) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(BUILD)/signoff/$(LP_ECO_TOP)

# The sub-make's checks read its own sign-off folders, so the runs of the
# revision are linked there
lp-signoff-links:
	@mkdir -p $(LP_BUILD)/signoff
	@ln -sfn ../../signoff/$(LP_TOP) $(LP_BUILD)/signoff/$(TOP)
	@ln -sfn ../../signoff/$(LP_ECO_TOP) $(LP_BUILD)/signoff/$(TOP)_eco

# A drop-in keeps the error interrupt revision's outline, macros, power pins
# and top grid: its macro placements, TopMetal layers and their vias must
# equal that revision's, while its standard cells and wires are its own
lp-drop-in: irq-gds lp-gds
	@mkdir -p $(LP_BUILD)/checks
	$(KLAYOUT_PYTHON) scripts/mask_diff.py $(IRQ_GDS) $(LP_BUILD)/gds/$(TOP).gds --names $(PLATFORM)/sg13g2.map \
	    --same $(MASK_DIFF_SAME) --free-cells 'sg13g2_*' --output $(LP_BUILD)/checks/drop_in.txt

# Each revision's workload power against its counterpart's, from the runs of
# this build
lp-power:
	@mkdir -p $(LP_BUILD)/checks
	python3 scripts/power_ratio.py --revision $(BUILD)/signoff/$(LP_TOP)/report.json \
	    --reference $(BUILD)/signoff/$(IRQ_TOP)/report.json --max $(LP_POWER_MAX) --output $(LP_BUILD)/checks/power.txt
	python3 scripts/power_ratio.py --revision $(BUILD)/signoff/$(LP_ECO_TOP)/report.json \
	    --reference $(BUILD)/signoff/$(ECO_IRQ_TOP)/report.json --max $(LP_POWER_MAX) --output $(LP_BUILD)/checks/power_eco.txt

lp-checks: lp-src lp-signoff-links
	@$(LP_MAKE) backend-checks eco-backend-checks eco-gap equiv-eco handoff
	@$(MAKE) --no-print-directory lp-classes lp-drop-in lp-power lp-reuse-reads

lp-readback: lp-src lp-signoff-links
	@$(LP_MAKE) -k handoff-readback eco-handoff-readback

signoff-lp: $(LP_STAGES)
	$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) signoff-lp-run signoff-lp-eco-run
	$(MAKE) --no-print-directory lp-checks
	$(MAKE) --no-print-directory lp-readback

# The patched testbench on the revision's RTL, with coverage and mutants,
# for CI
lp-signoff-fast: lp-src
	signoff run $(LP_SIGNOFF_CONFIG) --only $(SIGNOFF_FAST_CHECKS) --out $(BUILD)/signoff/lp_fast

# The same fast checks through the late revision's configuration, which
# reads the same RTL and testbench copy under its own lock and limits
lp-eco-signoff-fast: lp-src
	signoff run $(LP_ECO_SIGNOFF_CONFIG) --only $(SIGNOFF_FAST_CHECKS) --out $(BUILD)/signoff/lp_eco_fast

.PHONY: signoff-lp-run signoff-lp-eco-run lp-signoff-links lp-drop-in lp-power lp-checks lp-readback signoff-lp \
        lp-signoff-fast lp-eco-signoff-fast
