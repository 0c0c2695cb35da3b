# =============================================================================
# backend.mk  Clock tree, routing, GDS, hand-off views and own checks
# =============================================================================

PLACED_ODB ?= $(BUILD)/place/$(TOP)_placed.odb

CTS_DIR        := $(BUILD)/cts
ROUTE_DIR      := $(BUILD)/route
FINISH_DIR     := $(BUILD)/finish
GDS_DIR        := $(BUILD)/gds
VIEWS_DIR      := $(BUILD)/views
OWN_CHECKS_DIR := $(BUILD)/own_checks

CTS_ODB       := $(CTS_DIR)/$(TOP)_cts.odb
ROUTE_ODB     := $(ROUTE_DIR)/$(TOP)_route.odb
FINAL_ODB     := $(FINISH_DIR)/$(TOP)_final.odb
FINAL_DEF     := $(FINISH_DIR)/$(TOP)_final.def
FINAL_NETLIST := $(FINISH_DIR)/$(TOP)_final.v
FINAL_SPEF    := $(FINISH_DIR)/$(TOP).spef
FINAL_GDS     := $(GDS_DIR)/$(TOP).gds

# =============================================================================
# Corner views of the cells and macros
# =============================================================================

# The SRAMs have no fast view at -40 C, so their -55 C view stands in
LIBS_SLOW := $(CELL_LIB_SLOW) $(call layout_libs,$(SRAM_LIBS_SLOW))
LIBS_TYP  := $(call view,lib,sg13g2_stdcell_typ_1p20V_25C.lib,sg13g2_stdcell) \
             $(call layout_libs,$(SRAM_LIBS_TYP))
LIBS_FAST := $(call view,lib,sg13g2_stdcell_fast_1p32V_m40C.lib,sg13g2_stdcell) \
             $(call layout_libs,$(SRAM_LIBS_FAST))

CELL_GDS := $(call view,gds,sg13g2_stdcell.gds,sg13g2_stdcell)
SRAM_GDS := $(foreach master,$(SRAM_MASTERS),$(call view,gds,$(master).gds,sg13g2_sram))

CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS := $(foreach master,$(SRAM_MASTERS),$(KIT)/sg13g2_sram/verilog/$(master).v) \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Cells of the SRAM layouts that are empty on purpose
GDS_EMPTY_CELLS := RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

BACKEND_ENV = THREADS='$(THREADS)' SDC_FUNC='$(SDC_FUNC)' SDC_SHIFT='$(SDC_SHIFT)' \
              LIBS_SLOW='$(LIBS_SLOW)' LIBS_TYP='$(LIBS_TYP)' LIBS_FAST='$(LIBS_FAST)' \
              LAYOUT_LIB_DIR='$(LAYOUT_LIB_DIR)' \
              PLACED_ODB='$(PLACED_ODB)' CTS_DIR='$(CTS_DIR)' CTS_ODB='$(CTS_ODB)' \
              ROUTE_DIR='$(ROUTE_DIR)' ROUTE_ODB='$(ROUTE_ODB)' FINISH_DIR='$(FINISH_DIR)' \
              FINAL_ODB='$(FINAL_ODB)' FINAL_SPEF='$(FINAL_SPEF)' VIEWS_DIR='$(VIEWS_DIR)' \
              PNR_HOOKS='$(PNR_HOOKS)'

BACKEND_SCRIPTS := $(FLOW_CONFIG) flow/checks.tcl flow/wire_rc.tcl tools/tools.mk $(PNR_HOOKS)

# A failed stage removes its database, so that no later stage reads an old one.
# $(1): stage, $(2): script, $(3): folder, $(4): more variables
define BACKEND_RUN
@mkdir -p $(3)
@echo "$(1): log in $(3)/$(1).log"
@$(BACKEND_ENV) $(4) $(PNR) $(2) > $(3)/$(1).log 2>&1 || { rm -f $@; tail -30 $(3)/$(1).log; exit 1; }
endef

# =============================================================================
# Clock tree
# =============================================================================

cts_FILES  = $(PLACED_ODB) flow/cts.tcl $(BACKEND_SCRIPTS) $(SDC_LAYOUT) $(SDC_FUNC) $(SDC_COMMON) $(LIBS_SLOW) $(LIBS_FAST)
cts_VALUES = THREADS=$(THREADS) $(PNR_VERSION)

$(CTS_ODB): $(BUILD)/cts.inputs
	$(call BACKEND_RUN,cts,flow/cts.tcl,$(CTS_DIR),SDC_FUNC='$(SDC_LAYOUT)')
	@cat $(CTS_DIR)/cts.rpt

# The placed database is hashed only once the place target has run
cts: place
	@$(MAKE) --no-print-directory $(CTS_ODB)

# =============================================================================
# Routing
# =============================================================================

route_FILES  = $(CTS_ODB) flow/route.tcl $(BACKEND_SCRIPTS) $(SDC_LAYOUT) $(SDC_FUNC) $(SDC_COMMON) $(LIBS_SLOW) $(LIBS_FAST)
route_VALUES = THREADS=$(THREADS) $(PNR_VERSION)

$(ROUTE_ODB): $(BUILD)/route.inputs
	$(call BACKEND_RUN,route,flow/route.tcl,$(ROUTE_DIR),SDC_FUNC='$(SDC_LAYOUT)')
	@cat $(ROUTE_DIR)/route.rpt

route: cts
	@$(MAKE) --no-print-directory $(ROUTE_ODB)

# =============================================================================
# Fill, final checks and files
# =============================================================================

finish_FILES  = $(ROUTE_ODB) flow/finish.tcl flow/spares.tcl $(BACKEND_SCRIPTS) $(SDC_LAYOUT) $(SDC_FUNC) $(SDC_COMMON) $(LIBS_SLOW) $(LIBS_FAST)
finish_VALUES = THREADS=$(THREADS) $(PNR_VERSION)

$(FINAL_ODB): $(BUILD)/finish.inputs
	$(call BACKEND_RUN,finish,flow/finish.tcl,$(FINISH_DIR),SDC_FUNC='$(SDC_LAYOUT)')
	@cat $(FINISH_DIR)/spares.rpt $(FINISH_DIR)/finish.rpt

finish: route
	@$(MAKE) --no-print-directory $(FINAL_ODB)

# =============================================================================
# GDS
# =============================================================================

gds_FILES  = $(FINAL_DEF) scripts/gds_merge.py $(LEF_FILES) $(CELL_GDS) $(SRAM_GDS) \
             $(PLATFORM)/sg13g2.lyt $(PLATFORM)/sg13g2.map
gds_VALUES = $(shell $(KLAYOUT_PYTHON) -c 'import klayout; print(klayout.__version__)')

$(FINAL_GDS): $(BUILD)/gds.inputs
	@mkdir -p $(GDS_DIR)
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(FINAL_DEF) \
	    --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	    --lef $(LEF_FILES) --gds $(CELL_GDS) $(SRAM_GDS) \
	    --allow-empty '$(GDS_EMPTY_CELLS)' --output $@

gds: finish
	@$(MAKE) --no-print-directory $(FINAL_GDS)

# =============================================================================
# Hand-off views
# =============================================================================

# One session for each corner's timing model, one for the abstract with its
# netlists and functional constraints, one for the shift mode's
VIEW_FILES := $(foreach corner,slow typ fast,$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef) \
              $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_shift.sdc $(VIEWS_DIR)/$(TOP)_spares.txt

# Corner parasitics: the nominal extraction with its capacitance unit scaled
# by 1.12 at the slow corner and 0.88 at the fast one, as sign-off takes its
# max and min RC corners from the nominal rules
SPEF_CAP_SCALE_slow := 1.12
SPEF_CAP_SCALE_typ  := 1
SPEF_CAP_SCALE_fast := 0.88

# $(1): nominal SPEF, $(2): corner
define SPEF_CORNER_RUN
@mkdir -p $(@D)
@grep -q -x '\*C_UNIT 1 PF' $(1) || { echo "$(1): no '*C_UNIT 1 PF' line to scale"; exit 1; }
@sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(SPEF_CAP_SCALE_$(2)) PF/' $(1) > $@.new
@grep -q -x '\*C_UNIT $(SPEF_CAP_SCALE_$(2)) PF' $@.new || { echo "$@: capacitance unit not written"; exit 1; }
@mv -f $@.new $@
endef

views_FILES  = $(FINAL_ODB) $(if $(VIEW_EXTRACTOR),$(EXTRACTED_SPEF)) flow/views.tcl $(BACKEND_SCRIPTS) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_COMMON) \
               $(LIBS_SLOW) $(LIBS_TYP) $(LIBS_FAST)
views_VALUES = THREADS=$(THREADS) $(PNR_VERSION)

# The views take the finish stage's extraction, unless VIEW_EXTRACTOR names
# an open extractor that extracts the routed DEF again (flow/extract.tcl).
# The released revisions name none.
VIEW_EXTRACTOR ?=
EXTRACTED_SPEF := $(FINISH_DIR)/$(TOP)_extracted.spef
VIEW_SPEF      := $(if $(VIEW_EXTRACTOR),$(EXTRACTED_SPEF),$(FINAL_SPEF))

extract_FILES  = $(FINAL_DEF) flow/extract.tcl $(FLOW_CONFIG) flow/checks.tcl $(LEF_FILES) $(PLATFORM)/rcx_patterns.rules
extract_VALUES = $(if $(VIEW_EXTRACTOR),$(shell $(VIEW_EXTRACTOR) -version))

$(EXTRACTED_SPEF): $(BUILD)/extract.inputs
	@echo "extract: $(VIEW_EXTRACTOR), log in $(FINISH_DIR)/extract.log"
	@EXTRACT_LEFS='$(LEF_FILES)' EXTRACT_DEF='$(FINAL_DEF)' EXTRACT_SPEF='$@.new' THREADS='$(THREADS)' \
	    $(VIEW_EXTRACTOR) -no_init -no_splash -exit -threads $(THREADS) flow/extract.tcl > $(FINISH_DIR)/extract.log 2>&1 \
	    || { rm -f $@.new; tail -20 $(FINISH_DIR)/extract.log; exit 1; }
	@grep -q '^\*D_NET' $@.new || { echo "$@: no net extracted"; exit 1; }
	@mv -f $@.new $@

$(VIEWS_DIR)/$(TOP)_%.spef: $(BUILD)/views.inputs
	$(call SPEF_CORNER_RUN,$(VIEW_SPEF),$*)

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/$(TOP)_%.spef $(BUILD)/views.inputs
	$(call BACKEND_RUN,views_$*,flow/views.tcl,$(VIEWS_DIR),VIEW=$*)

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/$(TOP)_typ.spef $(BUILD)/views.inputs
	$(call BACKEND_RUN,views_abstract,flow/views.tcl,$(VIEWS_DIR),VIEW=abstract)

$(VIEWS_DIR)/$(TOP)_shift.sdc: $(VIEWS_DIR)/$(TOP)_typ.spef $(BUILD)/views.inputs
	$(call BACKEND_RUN,views_shift,flow/views.tcl,$(VIEWS_DIR),VIEW=shift)

# Spare cells of the routed layout, free or in use, for a later change
$(VIEWS_DIR)/$(TOP)_spares.txt: $(FINAL_DEF) scripts/spare_list.py
	@mkdir -p $(@D)
	python3 scripts/spare_list.py $(FINAL_DEF) --revision base --output $@

views: finish
	$(if $(VIEW_EXTRACTOR),@$(MAKE) --no-print-directory $(EXTRACTED_SPEF))
	@$(MAKE) --no-print-directory $(VIEW_FILES)
	@ls -l $(VIEWS_DIR)

.PHONY: cts route finish gds views

# =============================================================================
# Own checks
# =============================================================================

SCAN_CHAINS    := 9
LAYOUT_PICTURE := doc/images/$(TOP)_layout.png

# core_clk insertion delay and skew on the extracted final layout
clock-report: finish
	@mkdir -p $(OWN_CHECKS_DIR)
	@$(BACKEND_ENV) LAYOUT_ODB='$(FINAL_ODB)' LAYOUT_SPEF='$(FINAL_SPEF)' \
	    $(PNR) scripts/clock_tree_report.tcl > $(OWN_CHECKS_DIR)/clock_tree.log 2>&1; \
	    status=$$?; grep -v -e '^read ' -e '^\[INFO' $(OWN_CHECKS_DIR)/clock_tree.log; exit $$status

utilization: finish
	@mkdir -p $(OWN_CHECKS_DIR)
	@LAYOUT_ODB='$(FINAL_ODB)' $(PNR) scripts/utilization.tcl > $(OWN_CHECKS_DIR)/utilization.log 2>&1; \
	    status=$$?; grep -e '^Standard' -e '^Macros' -e '^Core' -e '^FIGURE' $(OWN_CHECKS_DIR)/utilization.log; exit $$status

scan-flush: finish
	@mkdir -p $(OWN_CHECKS_DIR)
	python3 tools/scan_flush.py --simulator '$(SIM)' --netlist $(FINAL_NETLIST) --top $(TOP) \
	    --liberty $(CELL_LIB_SLOW) --macro-models $(SRAM_MODELS) --chains $(SCAN_CHAINS) \
	    --out $(OWN_CHECKS_DIR)/scan_flush

xcheck:
	@mkdir -p $(OWN_CHECKS_DIR)
	python3 tools/xcheck.py --simulator '$(SIM)' --design $(DESIGN) \
	    --models $(CELL_MODELS) $(SRAM_MODELS) --out $(OWN_CHECKS_DIR)/xcheck

picture: gds
	@mkdir -p $(dir $(LAYOUT_PICTURE))
	$(KLAYOUT_PYTHON) scripts/layout_picture.py --gds $(FINAL_GDS) --layers $(PLATFORM)/sg13g2.lyp \
	    --output $(LAYOUT_PICTURE) --note 'Generated by scripts/layout_picture.py from $(FINAL_GDS)'

SPARE_PICTURE := doc/images/$(TOP)_spares.png

spare-picture: finish
	@mkdir -p $(dir $(SPARE_PICTURE))
	python3 scripts/spare_picture.py --def $(FINAL_DEF) --lef $(SRAM_LEFS) --output $(SPARE_PICTURE) \
	    --note 'Generated by scripts/spare_picture.py from $(FINAL_DEF)'

# Setup, hold and electrical limits by the sign-off command, between layouts
slack-check: finish
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical --out $(OWN_CHECKS_DIR)/so_slack

# The spare-cell check of the finish stage, on the final layout and on a bad
# copy of it
spare-check: finish
	@mkdir -p $(OWN_CHECKS_DIR)
	@SPARE_CHECK_ODB='$(FINAL_ODB)' $(PNR) flow/spare_check.tcl > $(OWN_CHECKS_DIR)/spare_check.log 2>&1; \
	    status=$$?; grep -e '^PASS' -e '^FAIL' $(OWN_CHECKS_DIR)/spare_check.log; exit $$status

backend-checks: clock-report utilization scan-flush xcheck spare-check

.PHONY: clock-report utilization scan-flush xcheck picture spare-picture slack-check spare-check backend-checks

# =============================================================================
# Hold gap and wire settings, from a signed-off layout
# =============================================================================

# Hold slack of every endpoint on global routes, with the platform's wire
# settings and with the fitted ones, against sign-off's at the fast corner,
# by endpoint class. It reads the last sign-off run of the base revision.
HOLD_GAP_DIR    := $(BUILD)/hold_gap
SIGNOFF_OUT     := $(BUILD)/signoff/$(TOP)
SIGNOFF_FAST    := fast_1p32V_m40C

hold-gap: finish
	@test -f $(SIGNOFF_OUT)/parasitics/$(SIGNOFF_FAST).spef || { echo "hold-gap: no sign-off run in $(SIGNOFF_OUT)"; exit 1; }
	$(call BACKEND_RUN,hold_gap,flow/hold_gap.tcl,$(HOLD_GAP_DIR),GAP_DIR='$(HOLD_GAP_DIR)' \
	    GAP_ODB='$(FINAL_ODB)' GAP_SDC='$(SDC_FUNC)' GAP_CORNERS='slow fast' GAP_VARIANTS='cuts cap fitted' \
	    GAP_SPEF='$(SIGNOFF_OUT)/parasitics/$(SIGNOFF_FAST).spef')
	python3 scripts/hold_gap.py --rows $(HOLD_GAP_DIR)/hold_gap_slow_fast.tsv \
	    --signoff $(SIGNOFF_OUT)/timing/func/$(SIGNOFF_FAST)/sta.tsv $(SIGNOFF_OUT)/timing/shift/$(SIGNOFF_FAST)/sta.tsv \
	    --out $(HOLD_GAP_DIR)/gap.rpt

# Fits the flow's wire settings to sign-off's nominal extraction of the
# routed layout and rewrites flow/wire_rc.tcl, which is committed. Run on
# request only: every layout stage reads the file.
WIRE_RC_SOURCE ?= layout and typical extraction of the last sign-off run

wire-rc: finish
	@test -f $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef || { echo "wire-rc: no sign-off run in $(SIGNOFF_OUT)"; exit 1; }
	python3 scripts/rc_fit.py --def $(FINAL_DEF) --spef $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef \
	    --lef $(TECH_LEF) --corner-cap slow=1.12 typ=1 fast=0.88 --source '$(WIRE_RC_SOURCE)' \
	    --tcl flow/wire_rc.tcl

.PHONY: hold-gap wire-rc
