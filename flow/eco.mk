# =============================================================================
# eco.mk  Late pin revision: ECO, GDS, hand-off views and sign-off
# =============================================================================

# The ECO is a metal-only change on the base revision's signed-off routed
# database, whose RTL, constraints and scripts stay as they are
ECO_TOP       := $(TOP)_eco
ECO_DIR       := $(BUILD)/eco
ECO_GDS_DIR   := $(BUILD)/eco_gds
ECO_VIEWS_DIR := $(BUILD)/eco_views

ECO_ODB  := $(ECO_DIR)/$(ECO_TOP)_final.odb
ECO_DEF  := $(ECO_DIR)/$(ECO_TOP)_final.def
ECO_SPEF := $(ECO_DIR)/$(ECO_TOP).spef
ECO_GDS  := $(ECO_GDS_DIR)/$(ECO_TOP).gds

SDC_ECO_FUNC  := constraints/tarqeq_gdc_eco_func.sdc
SDC_ECO_SHIFT := constraints/tarqeq_gdc_eco_shift.sdc
SDC_ECO_PORTS := constraints/tarqeq_gdc_eco_ports.sdc

ECO_SIGNOFF_CONFIG := signoff/$(ECO_TOP).toml

# Empty for the released late revision, which is built with its base
ECO_BASE_SUM ?=

# Longest wire from a moved input pin to its first cell, in um. A longer
# one gets the nearest free spare buffer as a repeater, since a Liberty view
# gives the pin its wire as one lumped capacitance: without repeaters the
# 135 MHz late revision's views read the write inputs' setup 0.016 ns off
# its netlist, past the read-back's tolerance of 0.010 ns.
ECO_PIN_WIRE_LIMIT ?= 375

ECO_ENV = ECO_DIR='$(ECO_DIR)' BASE_ODB='$(FINAL_ODB)' SDC_ECO_FUNC='$(SDC_ECO_FUNC)' ECO_PIN_WIRE_LIMIT='$(ECO_PIN_WIRE_LIMIT)'

# =============================================================================
# ECO on the routed database
# =============================================================================

eco_FILES  = $(FINAL_ODB) $(ECO_BASE_SUM) flow/eco.tcl flow/eco_config.tcl $(BACKEND_SCRIPTS) \
             $(SDC_ECO_FUNC) $(SDC_ECO_PORTS) $(SDC_FUNC) $(SDC_COMMON) $(LIBS_SLOW) $(LIBS_FAST)
eco_VALUES = THREADS=$(THREADS) ECO_PIN_WIRE_LIMIT=$(ECO_PIN_WIRE_LIMIT) $(PNR_VERSION)

# The list of disturbed instances goes to the hand-off folder with the views
# A grade's late change starts from its signed-off base only: ECO_BASE_SUM
# names the file of that DEF's sum, and the change stops on any other
$(ECO_ODB): $(BUILD)/eco.inputs
	$(if $(ECO_BASE_SUM),@$(call SUM_CHECK,$(ECO_BASE_SUM)))
	$(call BACKEND_RUN,eco,flow/eco.tcl,$(ECO_DIR),$(ECO_ENV))
	@mkdir -p $(ECO_VIEWS_DIR)
	@cp $(ECO_DIR)/disturbed.txt $(ECO_VIEWS_DIR)/$(ECO_TOP)_disturbed.txt
	@cat $(ECO_DIR)/eco.rpt

$(ECO_DEF) $(ECO_SPEF): $(ECO_ODB)
	@test -f $@

# The base database is hashed only once the finish target has run
eco: finish
	@$(MAKE) --no-print-directory $(ECO_ODB)

# =============================================================================
# GDS and hand-off views
# =============================================================================

eco-gds_FILES  = $(ECO_DEF) scripts/gds_merge.py $(LEF_FILES) $(CELL_GDS) $(SRAM_GDS) \
                 $(PLATFORM)/sg13g2.lyt $(PLATFORM)/sg13g2.map
eco-gds_VALUES = $(gds_VALUES)

$(ECO_GDS): $(BUILD)/eco-gds.inputs
	@mkdir -p $(ECO_GDS_DIR)
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(ECO_DEF) \
	    --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	    --lef $(LEF_FILES) --gds $(CELL_GDS) $(SRAM_GDS) \
	    --allow-empty '$(GDS_EMPTY_CELLS)' --output $@

eco-gds: eco
	@$(MAKE) --no-print-directory $(ECO_GDS)

ECO_VIEW_FILES := $(foreach corner,slow typ fast,$(ECO_VIEWS_DIR)/$(TOP)_$(corner).lib $(ECO_VIEWS_DIR)/$(TOP)_$(corner).spef) \
                  $(ECO_VIEWS_DIR)/$(TOP).lef $(ECO_VIEWS_DIR)/$(TOP)_shift.sdc $(ECO_VIEWS_DIR)/$(TOP)_spares.txt

ECO_VIEWS_ENV = FINAL_ODB='$(ECO_ODB)' FINAL_SPEF='$(ECO_SPEF)' VIEWS_DIR='$(ECO_VIEWS_DIR)' \
                SDC_FUNC='$(SDC_ECO_FUNC)' SDC_SHIFT='$(SDC_ECO_SHIFT)'

# Where VIEW_EXTRACTOR names an open extractor, the late revision's views
# take its extraction of the late DEF too, as the base revision's do
ECO_EXTRACTED_SPEF := $(ECO_DIR)/$(ECO_TOP)_extracted.spef
ECO_VIEW_SPEF      := $(if $(VIEW_EXTRACTOR),$(ECO_EXTRACTED_SPEF),$(ECO_SPEF))

eco-extract_FILES  = $(ECO_DEF) flow/extract.tcl $(FLOW_CONFIG) flow/checks.tcl $(LEF_FILES) $(PLATFORM)/rcx_patterns.rules
eco-extract_VALUES = $(extract_VALUES)

$(ECO_EXTRACTED_SPEF): $(BUILD)/eco-extract.inputs
	@echo "eco extract: $(VIEW_EXTRACTOR), log in $(ECO_DIR)/extract.log"
	@EXTRACT_LEFS='$(LEF_FILES)' EXTRACT_DEF='$(ECO_DEF)' EXTRACT_SPEF='$@.new' THREADS='$(THREADS)' \
	    $(VIEW_EXTRACTOR) -no_init -no_splash -exit -threads $(THREADS) flow/extract.tcl > $(ECO_DIR)/extract.log 2>&1 \
	    || { rm -f $@.new; tail -20 $(ECO_DIR)/extract.log; exit 1; }
	@grep -q '^\*D_NET' $@.new || { echo "$@: no net extracted"; exit 1; }
	@mv -f $@.new $@

eco-views_FILES  = $(ECO_ODB) $(if $(VIEW_EXTRACTOR),$(ECO_EXTRACTED_SPEF)) flow/views.tcl $(BACKEND_SCRIPTS) $(SDC_ECO_FUNC) $(SDC_ECO_SHIFT) \
                   $(SDC_ECO_PORTS) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_COMMON) $(LIBS_SLOW) $(LIBS_TYP) $(LIBS_FAST)
eco-views_VALUES = THREADS=$(THREADS) $(PNR_VERSION)

$(ECO_VIEWS_DIR)/$(TOP)_%.spef: $(BUILD)/eco-views.inputs
	$(call SPEF_CORNER_RUN,$(ECO_VIEW_SPEF),$*)

$(ECO_VIEWS_DIR)/$(TOP)_%.lib: $(ECO_VIEWS_DIR)/$(TOP)_%.spef $(BUILD)/eco-views.inputs
	$(call BACKEND_RUN,views_$*,flow/views.tcl,$(ECO_VIEWS_DIR),$(ECO_VIEWS_ENV) VIEW=$*)

$(ECO_VIEWS_DIR)/$(TOP).lef: $(ECO_VIEWS_DIR)/$(TOP)_typ.spef $(BUILD)/eco-views.inputs
	$(call BACKEND_RUN,views_abstract,flow/views.tcl,$(ECO_VIEWS_DIR),$(ECO_VIEWS_ENV) VIEW=abstract)

$(ECO_VIEWS_DIR)/$(TOP)_shift.sdc: $(ECO_VIEWS_DIR)/$(TOP)_typ.spef $(BUILD)/eco-views.inputs
	$(call BACKEND_RUN,views_shift,flow/views.tcl,$(ECO_VIEWS_DIR),$(ECO_VIEWS_ENV) VIEW=shift)

$(ECO_VIEWS_DIR)/$(TOP)_spares.txt: $(ECO_DEF) scripts/spare_list.py
	@mkdir -p $(@D)
	python3 scripts/spare_list.py $(ECO_DEF) --revision late --output $@

eco-views: eco
	$(if $(VIEW_EXTRACTOR),@$(MAKE) --no-print-directory $(ECO_EXTRACTED_SPEF))
	@$(MAKE) --no-print-directory $(ECO_VIEW_FILES)
	@ls -l $(ECO_VIEWS_DIR)

.PHONY: eco eco-gds eco-views

# =============================================================================
# Sign-off of the late revision
# =============================================================================

eco-signoff: eco-gds
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(BUILD)/signoff/$(ECO_TOP)

# Gap between the flow's extraction and sign-off's over the AXI input
# endpoints, which sets the ECO's setup aim. It reads the parasitics of the
# late revision's last sign-off run.
ECO_GAP_DIR := $(BUILD)/eco_gap

eco-gap: eco
	$(call BACKEND_RUN,eco_gap,flow/eco_gap.tcl,$(ECO_GAP_DIR),GAP_DIR='$(ECO_GAP_DIR)' \
	    GAP_ODB='$(ECO_ODB)' GAP_SDC='$(SDC_ECO_FUNC)' GAP_CUTS=lef \
	    GAP_SIGNOFF_SPEF='$(BUILD)/signoff/$(ECO_TOP)/parasitics/slow_1p08V_125C.spef')
	@cat $(ECO_GAP_DIR)/gap.rpt

.PHONY: eco-signoff eco-gap

# =============================================================================
# Own checks of the late revision
# =============================================================================

ECO_CHECKS_DIR := $(BUILD)/eco_checks
ECO_NETLIST    := $(ECO_DIR)/$(ECO_TOP)_final.v

eco-clock-report: eco
	@mkdir -p $(ECO_CHECKS_DIR)
	@$(BACKEND_ENV) SDC_FUNC='$(SDC_ECO_FUNC)' LAYOUT_ODB='$(ECO_ODB)' LAYOUT_SPEF='$(ECO_SPEF)' \
	    $(PNR) scripts/clock_tree_report.tcl > $(ECO_CHECKS_DIR)/clock_tree.log 2>&1; \
	    status=$$?; grep -v -e '^read ' -e '^\[INFO' $(ECO_CHECKS_DIR)/clock_tree.log; exit $$status

eco-utilization: eco
	@mkdir -p $(ECO_CHECKS_DIR)
	@LAYOUT_ODB='$(ECO_ODB)' $(PNR) scripts/utilization.tcl > $(ECO_CHECKS_DIR)/utilization.log 2>&1; \
	    status=$$?; grep -e '^Standard' -e '^Macros' -e '^Core' -e '^FIGURE' $(ECO_CHECKS_DIR)/utilization.log; exit $$status

eco-scan-flush: eco
	@mkdir -p $(ECO_CHECKS_DIR)
	python3 tools/scan_flush.py --simulator '$(SIM)' --netlist $(ECO_NETLIST) --top $(TOP) \
	    --liberty $(CELL_LIB_SLOW) --macro-models $(SRAM_MODELS) --chains $(SCAN_CHAINS) \
	    --out $(ECO_CHECKS_DIR)/scan_flush

# The metal-only bars: no instance added, removed, resized or moved, and the
# spare cells reconnected counted
eco-count: eco
	@cat $(ECO_DIR)/eco.rpt
	python3 scripts/eco_count.py $(ECO_DIR)/eco.rpt

# Masks of the two revisions: the placed cells must be the same instances in
# the same places, and the power grid's layers the same; the layers that
# differ are listed
MASK_DIFF_SAME := TopVia1 TopMetal1 TopVia2 TopMetal2 TopMetal1.pin TopMetal2.pin TopMetal2.text

mask-diff: gds eco-gds
	@mkdir -p $(ECO_CHECKS_DIR)
	$(KLAYOUT_PYTHON) scripts/mask_diff.py $(FINAL_GDS) $(ECO_GDS) --names $(PLATFORM)/sg13g2.map \
	    --same $(MASK_DIFF_SAME) --output $(ECO_CHECKS_DIR)/mask_diff.txt

ECO_PICTURE := doc/images/$(ECO_TOP)_layout.png

eco-picture: eco-gds
	@mkdir -p $(dir $(ECO_PICTURE))
	$(KLAYOUT_PYTHON) scripts/layout_picture.py --gds $(ECO_GDS) --layers $(PLATFORM)/sg13g2.lyp \
	    --output $(ECO_PICTURE) --note 'Generated by scripts/layout_picture.py from $(ECO_GDS)'

eco-backend-checks: eco-clock-report eco-utilization eco-scan-flush eco-count mask-diff

.PHONY: eco-clock-report eco-utilization eco-scan-flush eco-count mask-diff eco-picture eco-backend-checks
