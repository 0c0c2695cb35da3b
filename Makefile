# =============================================================================
# Makefile  Build, check and sign-off flow of tarqeq_gdc
# =============================================================================

TOP        := tarqeq_gdc
BUILD      := build
THREADS    ?= 4
MISS_DEPTH ?= 8
CI_MUTANTS ?= 1

.DEFAULT_GOAL := synth

# =============================================================================
# Kit views
# =============================================================================

KIT          := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM     := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_MASTERS := RM_IHPSG13_1P_256x64_c2_bm_bist \
                RM_IHPSG13_1P_64x64_c2_bm_bist \
                RM_IHPSG13_1P_256x32_c2_bm_bist \
                RM_IHPSG13_2P_256x32_c2_bm_bist

# The platform's copy of a view comes first, as in sign-off.
# $(1): lib or lef, $(2): file name, $(3): kit library
view = $(firstword $(wildcard $(PLATFORM)/$(1)/$(2)) $(KIT)/$(3)/$(1)/$(2))

CELL_LIB_SLOW   := $(call view,lib,sg13g2_stdcell_slow_1p08V_125C.lib,sg13g2_stdcell)
SRAM_LIBS_SLOW  := $(foreach master,$(SRAM_MASTERS),$(call view,lib,$(master)_slow_1p08V_125C.lib,sg13g2_sram))
SYNTH_LIB_FILES := $(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)
SRAM_LIBS_TYP   := $(foreach master,$(SRAM_MASTERS),$(call view,lib,$(master)_typ_1p20V_25C.lib,sg13g2_sram))
SRAM_LIBS_FAST  := $(foreach master,$(SRAM_MASTERS),$(call view,lib,$(master)_fast_1p32V_m55C.lib,sg13g2_sram))

# The layout stages read run-time copies of the SRAM views whose capacitance
# limits are in the library's unit (scripts/liberty_units.py), as sign-off
# reads them. Synthesis reads the views as they are.
LAYOUT_LIB_DIR := $(BUILD)/liberty
layout_libs     = $(addprefix $(LAYOUT_LIB_DIR)/,$(notdir $(1)))
LAYOUT_SRAM_LIBS := $(call layout_libs,$(SRAM_LIBS_SLOW) $(SRAM_LIBS_TYP) $(SRAM_LIBS_FAST))

define LAYOUT_LIB_RULE
$(LAYOUT_LIB_DIR)/$(notdir $(1)): $(1) scripts/liberty_units.py
	@mkdir -p $(LAYOUT_LIB_DIR)
	@python3 scripts/liberty_units.py $(1) $$@ > /dev/null
endef
$(foreach lib,$(SRAM_LIBS_SLOW) $(SRAM_LIBS_TYP) $(SRAM_LIBS_FAST),$(eval $(call LAYOUT_LIB_RULE,$(lib))))

layout-libs: $(LAYOUT_SRAM_LIBS)

.PHONY: layout-libs

TECH_LEF  := $(call view,lef,sg13g2_tech.lef,sg13g2_stdcell)
CELL_LEF  := $(call view,lef,sg13g2_stdcell.lef,sg13g2_stdcell)
SRAM_LEFS := $(foreach master,$(SRAM_MASTERS),$(call view,lef,$(master).lef,sg13g2_sram))
LEF_FILES := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)

# Scan flops come with the scan step, delay cells with hold repair, and the
# design holds no latch, three-state driver or bus holder
DONT_USE_CELLS := sg13g2_sdf* sg13g2_dlygate* sg13g2_dlh* sg13g2_dll* \
                  sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_lgcp_1 \
                  sg13g2_dfrbp_2

# =============================================================================
# Design
# =============================================================================

# The design description; a speed grade's make passes its own
DESIGN ?= design.json

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN) 2>/dev/null)

SDC_FUNC   := constraints/tarqeq_gdc_func.sdc
SDC_SHIFT  := constraints/tarqeq_gdc_shift.sdc
SDC_COMMON := constraints/tarqeq_gdc_common.sdc

# Placement, the clock tree, routing and the finishing stage repair against
# SDC_LAYOUT. It is the functional SDC, except for a grade whose base must
# carry tighter budgets than its own sign-off for a later change.
SDC_LAYOUT ?= $(SDC_FUNC)

CLOCK_PORTS  := core_clk reg_clk
SCAN_OUTPUTS := scan_out
SCAN_HOLD    := scan_en=0

SYNTH_DIR      := $(BUILD)/synth
NETLIST        := $(SYNTH_DIR)/$(TOP).v
PLACED_DEF     := $(BUILD)/place/$(TOP)_placed.def
PLACED_NETLIST := $(BUILD)/place/$(TOP)_placed.v

SIGNOFF_CONFIG := signoff/$(TOP).toml

# The layout settings; a derivative's make names its own settings file in
# FLOW_VARIANT, which flow/config.tcl reads last
FLOW_VARIANT ?=
FLOW_CONFIG  := flow/config.tcl $(FLOW_VARIANT)

export NETLIST SDC_FUNC SDC_SHIFT MISS_DEPTH THREADS BUILD FLOW_VARIANT

include tools/tools.mk

# =============================================================================
# Content stamps
# =============================================================================

# A stage is redone when the content of its inputs changes, not their dates.
# STAGE_FILES lists the files that a stage reads and STAGE_VALUES its
# settings; $(BUILD)/STAGE.inputs is rewritten only when their sums change.
$(BUILD)/%.inputs: FORCE | $(LAYOUT_SRAM_LIBS)
	@mkdir -p $(@D)
	@{ sha256sum /dev/null $(sort $($*_FILES)) && echo '$($*_VALUES)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$*: inputs changed"; fi

FORCE:

.PHONY: FORCE

# =============================================================================
# Checks on the sources
# =============================================================================

LINT_DIR := $(BUILD)/lint

lint:
	$(if $(RTL_FILES),,$(error $(DESIGN) lists no RTL files))
	@mkdir -p $(LINT_DIR)
	$(LINT_RUN)

bench:
	VERILATE='$(SIM_VERILATE)' bash scripts/run_bench.sh

model:
	bash model/murphi/run.sh

# Each faulty copy of the word reuse model must fail with its expected error
model-faults:
	bash model/murphi/run_faults.sh

cases-check:
	python3 tests/cases/gen_cases.py --check

# The layout's helper scripts on their good and bad test inputs: each must
# pass on the good one and fail on the bad one
SCRIPT_CHECK_DIR := $(BUILD)/script_checks
define EXPECT_FAIL
@if $(1) > $(SCRIPT_CHECK_DIR)/last.log 2>&1; then echo "FAIL: passed on a bad input: $(1)"; exit 1; \
    else echo "PASS: failed on a bad input: $$(tail -1 $(SCRIPT_CHECK_DIR)/last.log)"; fi
endef

script-checks:
	@mkdir -p $(SCRIPT_CHECK_DIR)
	python3 scripts/liberty_units.py tests/cases/libunits_good.lib $(SCRIPT_CHECK_DIR)/good.lib
	@grep -q 'max_capacitance : 0.064 ;' $(SCRIPT_CHECK_DIR)/good.lib
	$(call EXPECT_FAIL,python3 scripts/liberty_units.py tests/cases/libunits_bad.lib $(SCRIPT_CHECK_DIR)/bad.lib)
	python3 scripts/hold_gap.py --rows tests/cases/holdgap_rows.tsv \
	    --signoff tests/cases/holdgap_signoff_good.tsv --out $(SCRIPT_CHECK_DIR)/gap_good.rpt > /dev/null
	$(call EXPECT_FAIL,python3 scripts/hold_gap.py --rows tests/cases/holdgap_rows.tsv \
	    --signoff tests/cases/holdgap_signoff_bad.tsv --out $(SCRIPT_CHECK_DIR)/gap_bad.rpt)
	python3 scripts/cell_classes.py tests/cases/cellclass_good.def > /dev/null
	$(call EXPECT_FAIL,python3 scripts/cell_classes.py tests/cases/cellclass_bad.def)
	python3 scripts/spare_list.py tests/cases/sparelist_good.def --output $(SCRIPT_CHECK_DIR)/spares_good.txt > /dev/null
	$(call EXPECT_FAIL,python3 scripts/spare_list.py tests/cases/sparelist_bad.def --output $(SCRIPT_CHECK_DIR)/spares_bad.txt)
	printf 'reconnected spare_g000_01_nand2_1 sg13g2_nand2_1 test function\n' > $(SCRIPT_CHECK_DIR)/functions_good.txt
	printf 'reconnected spare_g000_00_inv_2 sg13g2_inv_2 test function\n' > $(SCRIPT_CHECK_DIR)/functions_bad.txt
	python3 scripts/spare_list.py tests/cases/sparelist_good.def --functions $(SCRIPT_CHECK_DIR)/functions_good.txt \
	    --output $(SCRIPT_CHECK_DIR)/spares_functions.txt > /dev/null
	@grep -q 'in use: test function' $(SCRIPT_CHECK_DIR)/spares_functions.txt
	$(call EXPECT_FAIL,python3 scripts/spare_list.py tests/cases/sparelist_good.def \
	    --functions $(SCRIPT_CHECK_DIR)/functions_bad.txt --output $(SCRIPT_CHECK_DIR)/spares_functions_bad.txt)
	python3 scripts/eco_count.py tests/cases/ecocount_good.rpt > /dev/null
	$(call EXPECT_FAIL,python3 scripts/eco_count.py tests/cases/ecocount_bad.rpt)
	python3 -c 'import json, sys; point = lambda name: {"golden": name, "candidate": name, "frames": 1}; \
	    report = lambda verdict, code, names: {"verdict": verdict, "exit_code": code, "comparison": \
	        {"compare_points_compared": 10, "differences_truncated": False, "differences": [point(n) for n in names]}}; \
	    json.dump(report("NOT-EQUIVALENT", 1, ["a$$_DFF_P_:data", "b[0]$$_DFFE_PP_:data"]), open(sys.argv[1], "w")); \
	    json.dump(report("NOT-EQUIVALENT", 1, ["a$$_DFF_P_:data", "c$$_DFF_P_:data"]), open(sys.argv[2], "w")); \
	    json.dump(report("EQUIVALENT", 0, []), open(sys.argv[3], "w"))' \
	    $(SCRIPT_CHECK_DIR)/scope_good.json $(SCRIPT_CHECK_DIR)/scope_bad.json $(SCRIPT_CHECK_DIR)/scope_equal.json
	python3 tools/equiv/scope.py $(SCRIPT_CHECK_DIR)/scope_good.json --expect a 'b[0]' --output $(SCRIPT_CHECK_DIR)/scope_good.txt > /dev/null
	$(call EXPECT_FAIL,python3 tools/equiv/scope.py $(SCRIPT_CHECK_DIR)/scope_bad.json --expect a 'b[0]' --output $(SCRIPT_CHECK_DIR)/scope_bad.txt)
	$(call EXPECT_FAIL,python3 tools/equiv/scope.py $(SCRIPT_CHECK_DIR)/scope_equal.json --expect a 'b[0]' --output $(SCRIPT_CHECK_DIR)/scope_equal.txt)
	@sha256sum tests/cases/ecocount_good.rpt | sed 's/^./0/' > $(SCRIPT_CHECK_DIR)/sum_bad.sha256
	$(call EXPECT_FAIL,$(call SUM_CHECK,$(SCRIPT_CHECK_DIR)/sum_bad.sha256))
	@printf 'NETS 2 ;\n- a ( PIN wr_axi_x ) ( u1 A ) + USE SIGNAL\n  + ROUTED Metal2 ( 0 0 ) ( 0 100 )\n  NEW Metal3 ( 0 100 ) ( 50 * ) ;\n- b ( u1 Y ) ( u2 A ) + USE SIGNAL\n  + ROUTED Metal2 ( 10 0 ) ( 10 100 ) ;\nEND NETS\n' > $(SCRIPT_CHECK_DIR)/netdiff_before.def
	@printf 'NETS 2 ;\n- a ( PIN wr_axi_x ) ( u1 A ) + USE SIGNAL\n  + ROUTED Metal3 ( 0 100 ) ( 50 * )\n  NEW Metal2 ( 0 0 ) ( 0 100 ) ;\n- b ( u1 Y ) ( u2 A ) + USE SIGNAL\n  + ROUTED Metal2 ( 10 0 ) ( 10 90 ) ;\nEND NETS\n' > $(SCRIPT_CHECK_DIR)/netdiff_good.def
	@sed 's/( 50 \* )/( 60 * )/' $(SCRIPT_CHECK_DIR)/netdiff_good.def > $(SCRIPT_CHECK_DIR)/netdiff_group.def
	@sed 's/^NETS 2/NETS 3/' $(SCRIPT_CHECK_DIR)/netdiff_good.def > $(SCRIPT_CHECK_DIR)/netdiff_count.def
	python3 scripts/net_route_diff.py $(SCRIPT_CHECK_DIR)/netdiff_before.def $(SCRIPT_CHECK_DIR)/netdiff_good.def \
	    --group write='wr_axi_*' --group-max write=0 --output $(SCRIPT_CHECK_DIR)/netdiff_good.txt > /dev/null
	@grep -q '^wiring *b$$' $(SCRIPT_CHECK_DIR)/netdiff_good.txt
	$(call EXPECT_FAIL,python3 scripts/net_route_diff.py $(SCRIPT_CHECK_DIR)/netdiff_before.def \
	    $(SCRIPT_CHECK_DIR)/netdiff_group.def --group write='wr_axi_*' --group-max write=0 --output $(SCRIPT_CHECK_DIR)/netdiff_group.txt)
	$(call EXPECT_FAIL,python3 scripts/net_route_diff.py $(SCRIPT_CHECK_DIR)/netdiff_before.def \
	    $(SCRIPT_CHECK_DIR)/netdiff_count.def --output $(SCRIPT_CHECK_DIR)/netdiff_count.txt)
	$(KLAYOUT_PYTHON) tests/cases/maskdiff_cases.py $(SCRIPT_CHECK_DIR)
	$(KLAYOUT_PYTHON) scripts/mask_diff.py $(SCRIPT_CHECK_DIR)/maskdiff_base.gds $(SCRIPT_CHECK_DIR)/maskdiff_late_good.gds \
	    --same 6/0 10/0 --output $(SCRIPT_CHECK_DIR)/maskdiff_good.txt > /dev/null
	$(call EXPECT_FAIL,$(KLAYOUT_PYTHON) scripts/mask_diff.py $(SCRIPT_CHECK_DIR)/maskdiff_base.gds \
	    $(SCRIPT_CHECK_DIR)/maskdiff_late_bad.gds --same 6/0 10/0 --output $(SCRIPT_CHECK_DIR)/maskdiff_bad.txt)
	$(call EXPECT_FAIL,$(KLAYOUT_PYTHON) scripts/mask_diff.py $(SCRIPT_CHECK_DIR)/maskdiff_base.gds \
	    $(SCRIPT_CHECK_DIR)/maskdiff_late_good.gds --same 30/0 --output $(SCRIPT_CHECK_DIR)/maskdiff_same.txt)
	$(KLAYOUT_PYTHON) scripts/mask_diff.py $(SCRIPT_CHECK_DIR)/maskdiff_base.gds $(SCRIPT_CHECK_DIR)/maskdiff_late_bad.gds \
	    --same 6/0 10/0 --free-cells 'sg13g2_*' --output $(SCRIPT_CHECK_DIR)/maskdiff_free.txt > /dev/null
	$(call EXPECT_FAIL,$(KLAYOUT_PYTHON) scripts/mask_diff.py $(SCRIPT_CHECK_DIR)/maskdiff_base.gds \
	    $(SCRIPT_CHECK_DIR)/maskdiff_late_bad.gds --same 6/0 10/0 --free-cells 'RM_*' --output $(SCRIPT_CHECK_DIR)/maskdiff_fixed.txt)
	python3 scripts/current_density.py --lef $(TECH_LEF) --shapes tests/cases/current_shapes.tsv \
	    --currents VDD=tests/cases/current_good.csv --output $(SCRIPT_CHECK_DIR)/current_good.rpt > /dev/null
	$(call EXPECT_FAIL,python3 scripts/current_density.py --lef $(TECH_LEF) --shapes tests/cases/current_shapes.tsv \
	    --currents VDD=tests/cases/current_over.csv --output $(SCRIPT_CHECK_DIR)/current_over.rpt)
	$(call EXPECT_FAIL,python3 scripts/current_density.py --lef $(TECH_LEF) --shapes tests/cases/current_shapes.tsv \
	    --currents VDD=tests/cases/current_unread.csv --output $(SCRIPT_CHECK_DIR)/current_unread.rpt)
	python3 tests/cases/power_ratio_cases.py $(SCRIPT_CHECK_DIR)
	python3 scripts/power_ratio.py --revision $(SCRIPT_CHECK_DIR)/power_ratio_good.json \
	    --reference $(SCRIPT_CHECK_DIR)/power_ratio_reference.json --max 0.90 --output $(SCRIPT_CHECK_DIR)/power_ratio_good.txt
	$(call EXPECT_FAIL,python3 scripts/power_ratio.py --revision $(SCRIPT_CHECK_DIR)/power_ratio_over.json \
	    --reference $(SCRIPT_CHECK_DIR)/power_ratio_reference.json --max 0.90 --output $(SCRIPT_CHECK_DIR)/power_ratio_over.txt)
	$(call EXPECT_FAIL,python3 scripts/power_ratio.py --revision $(SCRIPT_CHECK_DIR)/power_ratio_corner.json \
	    --reference $(SCRIPT_CHECK_DIR)/power_ratio_reference.json --max 0.90 --output $(SCRIPT_CHECK_DIR)/power_ratio_corner.txt)

.PHONY: lint bench model model-faults cases-check script-checks

# =============================================================================
# Synthesis
# =============================================================================

synth_FILES  = $(DESIGN) $(RTL_FILES) $(SDC_FUNC) $(SDC_COMMON) $(SYNTH_SCRIPT) \
               tools/tools.mk $(SYNTH_LIB_FILES) $(LEF_FILES)
synth_VALUES = MISS_DEPTH=$(MISS_DEPTH) THREADS=$(THREADS) DONT_USE=$(DONT_USE_CELLS) $(SYNTH_VERSION)

# Sign-off reads the RTL at its parameter defaults, so a netlist at another
# MISS_DEPTH serves only for trials
RTL_MISS_DEPTH = $(shell sed -n 's/^ *parameter *MISS_DEPTH *= *\([0-9]*\).*/\1/p' $(filter %rtl/$(TOP).v,$(RTL_FILES)))

$(NETLIST): $(BUILD)/synth.inputs
	$(if $(RTL_FILES),,$(error $(DESIGN) lists no RTL files))
	$(if $(filter-out $(RTL_MISS_DEPTH),$(MISS_DEPTH)),@echo "Note: MISS_DEPTH=$(MISS_DEPTH) differs from the RTL default of $(RTL_MISS_DEPTH)")
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN)
	@grep -h -e '^cells' -e '^registers' -e '^area' -e 'slack' $(SYNTH_DIR)/results.rpt

synth: $(NETLIST)

.PHONY: synth

# =============================================================================
# Layout
# =============================================================================

# floorplan, place and the later layout stages
include flow/layout.mk
include flow/backend.mk
include flow/eco.mk
include flow/handoff.mk
include flow/irq.mk
include flow/grade.mk
include flow/compact.mk
include lp/src.mk
include flow/lp.mk
include flow/power.mk
include eco/mutants.mk
include tests/faults.mk

fpcheck: place
	$(if $(FPCHECK),,$(error flow/layout.mk gives no FPCHECK command))
	$(FPCHECK)

.PHONY: fpcheck

# =============================================================================
# Equivalence
# =============================================================================

EQUIV_REF_DIR := $(BUILD)/equiv/ref
EQUIV_FILES    = $(EQUIV_REF_DIR)/ref.v tools/equiv/prepare.tcl tools/equiv/job.yaml tools/tools.mk

equiv-ref_FILES  = $(DESIGN) $(RTL_FILES) $(SYNTH_LIB_FILES) tools/tools.mk
equiv-ref_VALUES = MISS_DEPTH=$(MISS_DEPTH) $(SYNTH_VERSION)

$(EQUIV_REF_DIR)/ref.v: $(BUILD)/equiv-ref.inputs
	$(if $(RTL_FILES),,$(error $(DESIGN) lists no RTL files))
	@mkdir -p $(EQUIV_REF_DIR)
	$(EQUIV_REF_RUN)

equiv-synth_FILES  = $(EQUIV_FILES) $(NETLIST)
equiv-synth_VALUES = $(EQUIV_VERSION)

$(BUILD)/equiv/synth/passed: $(EQUIV_REF_DIR)/ref.v $(NETLIST) $(BUILD)/equiv-synth.inputs
	$(call EQUIV_RUN,$(realpath $(BUILD))/equiv/synth,$(abspath $(NETLIST)),$(abspath $(SYNTH_DIR)/stages))
	@touch $@

equiv-place_FILES  = $(EQUIV_FILES) $(PLACED_NETLIST)
equiv-place_VALUES = $(EQUIV_VERSION)

$(BUILD)/equiv/place/passed: $(EQUIV_REF_DIR)/ref.v $(BUILD)/equiv-place.inputs
	$(call EQUIV_RUN,$(realpath $(BUILD))/equiv/place,$(abspath $(PLACED_NETLIST)),$(abspath $(SYNTH_DIR)/stages))
	@touch $@

equiv-synth: $(BUILD)/equiv/synth/passed

# The placed netlist is hashed only once it has been built
equiv-place: $(PLACED_NETLIST)
	@$(MAKE) --no-print-directory $(BUILD)/equiv/place/passed

equiv: equiv-synth equiv-place

# The late revision's routed netlist against the same RTL
equiv-eco_FILES  = $(EQUIV_FILES) $(ECO_DIR)/$(ECO_TOP)_final.v
equiv-eco_VALUES = $(EQUIV_VERSION)

$(BUILD)/equiv/eco/passed: $(EQUIV_REF_DIR)/ref.v $(BUILD)/equiv-eco.inputs
	$(call EQUIV_RUN,$(realpath $(BUILD))/equiv/eco,$(abspath $(ECO_DIR)/$(ECO_TOP)_final.v),$(abspath $(SYNTH_DIR)/stages))
	@touch $@

# The ECO netlist is hashed only once the eco target has run
equiv-eco: eco
	@$(MAKE) --no-print-directory $(BUILD)/equiv/eco/passed

.PHONY: equiv equiv-synth equiv-place equiv-eco

# =============================================================================
# Sign-off
# =============================================================================

comma := ,
SIGNOFF_FAST_CHECKS := lock,design,bench,coverage$(if $(filter 1,$(CI_MUTANTS)),$(comma)mutants)

signoff-fast:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FAST_CHECKS) --out $(BUILD)/signoff/fast

# The late revision's configuration is read in CI, since its layout checks
# need the routed base database
configs-check:
	signoff validate $(SIGNOFF_CONFIG)
	signoff validate $(ECO_SIGNOFF_CONFIG)
	signoff validate $(IRQ_SIGNOFF_CONFIG)
	signoff validate $(ECO_IRQ_SIGNOFF_CONFIG)
	signoff validate $(GRADE_SIGNOFF_CONFIG)
	signoff validate $(GRADE_ECO_SIGNOFF_CONFIG)
	signoff validate $(COMPACT_SIGNOFF_CONFIG)
	signoff validate $(LP_SIGNOFF_CONFIG)
	signoff validate $(LP_ECO_SIGNOFF_CONFIG)

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# The stages after placement (cts, route, gds) come from flow/backend.mk, and
# the late revision's (eco, eco-gds) from flow/eco.mk
SIGNOFF_STAGES := synth floorplan place cts route gds eco-gds irq-synth irq-gds eco-irq-gds $(GRADE_STAGES) \
                  $(COMPACT_STAGES) $(LP_STAGES)

# The sign-off command on each revision, then the project's own checks of
# what it does not measure
# SIGNOFF_RECORD=--record renews runs/signoff.csv, and
# SIGNOFF_RELEASE=--release applies the release bars, which allow nothing open
SIGNOFF_RECORD ?=
SIGNOFF_RELEASE ?=

# SIGNOFF_JOBS=2 or more runs configurations side by side, recording runs
# too: the sign-off command locks runs/signoff.csv while it rewrites a
# configuration's rows.
SIGNOFF_JOBS ?= 1

signoff-base-run:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(BUILD)/signoff/$(TOP)

signoff-eco-run:
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(BUILD)/signoff/$(ECO_TOP)

signoff: $(SIGNOFF_STAGES)
	$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) signoff-base-run signoff-eco-run signoff-irq-run signoff-eco-irq-run \
	    signoff-148-run signoff-148-eco-run signoff-compact-run signoff-lp-run signoff-lp-eco-run
	$(MAKE) --no-print-directory backend-checks eco-backend-checks eco-gap hold-gap handoff \
	    irq-backend-checks eco-irq-gap irq-handoff grade-checks compact-checks lp-checks
	$(MAKE) --no-print-directory -k handoff-readback eco-handoff-readback irq-handoff-readback eco-irq-handoff-readback \
	    grade-readback compact-readback lp-readback
	$(MAKE) --no-print-directory feed-check current-density reset-bench fault-checks

# GDS and views of every revision for chip integration
handoff: gds views eco-gds eco-views

irq-handoff: irq-gds irq-views eco-irq-gds eco-irq-views

.PHONY: signoff-fast configs-check early signoff signoff-base-run signoff-eco-run handoff irq-handoff

# =============================================================================
# Continuous integration
# =============================================================================

CI_STEPS := tools-check lint cases-check reset-bench fault-checks script-checks configs-check signoff-fast irq-signoff-fast irq-mutants grade-signoff-fast \
            synth equiv-synth place equiv-place tie-check early fpcheck spare-check grade-classes-check g148-synth \
            compact-signoff-fast compact-synth compact-fpcheck-cases lp-signoff-fast lp-eco-signoff-fast lp-reuse-reads lp-synth

ci: $(CI_STEPS)

.PHONY: ci

clean:
	rm -rf $(BUILD)/*

.PHONY: clean
