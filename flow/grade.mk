# =============================================================================
# grade.mk  The 148.5 MHz speed grade: tarqeq_gdc_148 and tarqeq_gdc_148_eco
# =============================================================================

# The grade runs this same flow in a make of its own, in a build folder of
# its own, with its design description, constraints, sign-off
# configurations and MISS_DEPTH passed as variables. The released revisions'
# variables keep their defaults, so their builds are unchanged.
#
#   make g148-TARGET     any target of this Makefile for the grade, such as
#                        g148-place, g148-finish, g148-eco, g148-views
#   make grade-rate      the rate run at the grade's fabric latency
#   make signoff-148     sign-off of both revisions of the grade

GRADE_TOP        := $(TOP)_148
GRADE_ECO_TOP    := $(TOP)_148_eco
GRADE_BUILD      := $(BUILD)/g148
GRADE_SRC        := $(GRADE_BUILD)/src
GRADE_DESIGN     := grade/$(GRADE_TOP).json
GRADE_BASE_SUM   := grade/base_def.sha256

# The grade's sizing: the smallest depth in 8 to 24 whose rate run meets 1.4
# samples per cycle at the grade's fabric latency (runs/grade_148.rst)
MISS_DEPTH_148 ?= 8

# The late change gives each moved write input whose pin wire is longer
# than this a spare buffer beside the pin. With wires of about 500 um to
# the port buffers, the late revision's Liberty views read the write inputs'
# setup up to 0.054 ns slower than its netlist, since a view gives the pin
# one lumped capacitance; with repeaters at most 360 um from the pins they
# read within the read-back's tolerance. The limit lies above the farthest
# spare chosen, 360.0 um for wr_axi_bvalid.
GRADE_PIN_WIRE_LIMIT := 375

GRADE_SIGNOFF_CONFIG     := signoff/$(GRADE_TOP).toml
GRADE_ECO_SIGNOFF_CONFIG := signoff/$(GRADE_ECO_TOP).toml

GRADE_VARS = BUILD=$(GRADE_BUILD) DESIGN=$(GRADE_DESIGN) MISS_DEPTH=$(MISS_DEPTH_148) \
             SDC_FUNC=constraints/$(GRADE_TOP)_func.sdc \
             SDC_SHIFT=constraints/$(GRADE_TOP)_shift.sdc \
             SDC_LAYOUT=constraints/$(GRADE_TOP)_layout.sdc \
             SDC_ECO_FUNC=constraints/$(GRADE_ECO_TOP)_func.sdc \
             SDC_ECO_SHIFT=constraints/$(GRADE_ECO_TOP)_shift.sdc \
             SDC_ECO_PORTS=constraints/$(GRADE_TOP)_eco_ports.sdc \
             SIGNOFF_CONFIG=$(GRADE_SIGNOFF_CONFIG) ECO_SIGNOFF_CONFIG=$(GRADE_ECO_SIGNOFF_CONFIG) \
             ECO_BASE_SUM=$(GRADE_BASE_SUM) ECO_PIN_WIRE_LIMIT=$(GRADE_PIN_WIRE_LIMIT) \
             LAYOUT_IMAGE=doc/images/$(GRADE_TOP)_placed.png \
             LAYOUT_PICTURE=doc/images/$(GRADE_TOP)_layout.png \
             SPARE_PICTURE=doc/images/$(GRADE_TOP)_spares.png \
             ECO_PICTURE=doc/images/$(GRADE_ECO_TOP)_layout.png

GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_VARS)

# =============================================================================
# Sources
# =============================================================================

# The grade's RTL and bench are the error interrupt's patched copy with the
# top's MISS_DEPTH default set to MISS_DEPTH_148, since sign-off reads the
# RTL at its defaults
grade-src_FILES  = $(IRQ_SRC)/patched
grade-src_VALUES = MISS_DEPTH_148=$(MISS_DEPTH_148)

$(GRADE_SRC)/copied: $(IRQ_SRC)/patched $(BUILD)/grade-src.inputs
	@rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	@cd $(IRQ_SRC) && cp --parents $(RTL_FILES) $(BENCH_FILES) $(CURDIR)/$(GRADE_SRC)/
	@sed -i 's/^\(    parameter MISS_DEPTH = \)[0-9][0-9]*$$/\1$(MISS_DEPTH_148)/' $(GRADE_SRC)/rtl/$(TOP).v
	@grep -q -x '    parameter MISS_DEPTH = $(MISS_DEPTH_148)' $(GRADE_SRC)/rtl/$(TOP).v \
	    || { echo "no MISS_DEPTH default of $(MISS_DEPTH_148) in $(GRADE_SRC)/rtl/$(TOP).v"; exit 1; }
	@echo "grade sources in $(GRADE_SRC), MISS_DEPTH $(MISS_DEPTH_148)"
	@touch $@

# The grade's design description is the error interrupt's with the sources
# moved to the grade's copy, core_clk at 6.734 ns and the grade's functional
# SDC, and nothing else changed
grade-design-check:
	@python3 -c 'import json, sys; \
	    base = json.load(open(sys.argv[1])); grade = json.load(open(sys.argv[2])); \
	    old, new = sys.argv[3] + "/", sys.argv[4] + "/"; \
	    moved = lambda names: [new + name[len(old):] if name.startswith(old) else name for name in names]; \
	    base["files"] = moved(base["files"]); base["bench"]["files"] = moved(base["bench"]["files"]); \
	    base["clocks"][0].update(period_ns=6.734, target_ns=6.734); \
	    base["flow"]["sdc"] = ["constraints/$(GRADE_TOP)_func.sdc"]; \
	    sys.exit(0 if base == grade else sys.argv[2] + " is not " + sys.argv[1] + " at 6.734 ns on the grade copy")' \
	    $(IRQ_DESIGN) $(GRADE_DESIGN) $(IRQ_SRC) $(GRADE_SRC)

grade-src: irq-src $(GRADE_SRC)/copied grade-design-check

.PHONY: grade-src grade-design-check

# =============================================================================
# The flow of the grade
# =============================================================================

g148-%: grade-src
	@$(GRADE_MAKE) $*

# Sum of the signed-off base's DEF, which gates the late change; build/
# stands for the grade's build folder. Written once the base is signed off.
grade-base-sum: g148-finish
	@{ echo "# Signed-off routed base of tarqeq_gdc_148, which the late change starts from;"; \
	   echo "# build/ stands for the grade's build folder. Written by make grade-base-sum."; \
	   sha256sum $(GRADE_BUILD)/finish/$(TOP)_final.def | sed 's| $(GRADE_BUILD)/| build/|'; } > $(GRADE_BASE_SUM)
	@cat $(GRADE_BASE_SUM)

.PHONY: grade-base-sum

# =============================================================================
# Rate run
# =============================================================================

# The workload at the grade's fabric read latency of 40 to 49 cycles (267 to
# 326 ns at 148.5 MHz), at least 1.4 samples per cycle
GRADE_RATE_DIR     := $(GRADE_BUILD)/rate
GRADE_RATE_LATENCY := 40 49

grade-rate: grade-src
	VERILATE='$(SIM_VERILATE)' RATE_DESIGN=$(GRADE_DESIGN) RATE_LATENCY='$(GRADE_RATE_LATENCY)' RATE_MIN=1.4 \
	    RATE_BUILD=$(GRADE_RATE_DIR) scripts/run_rate.sh

.PHONY: grade-rate

# =============================================================================
# Setup slack by path class
# =============================================================================

# At the first placement (estimates, ideal clocks) and on the routed base,
# with the AXI ports timed again at the late budgets
GRADE_CLASS_DIR := $(GRADE_BUILD)/classes

define GRADE_CLASS_RUN
@mkdir -p $(GRADE_CLASS_DIR)
@CLASS_ODB='$(1)' CLASS_SPEF='$(2)' CLASS_SDC=constraints/$(GRADE_TOP)_func.sdc \
    CLASS_LATE_SDC=constraints/$(GRADE_ECO_TOP)_func.sdc CLASS_REPORT=$(GRADE_CLASS_DIR)/$(3).rpt \
    $(PNR) flow/path_classes.tcl > $(GRADE_CLASS_DIR)/$(3).log 2>&1 || { tail -20 $(GRADE_CLASS_DIR)/$(3).log; exit 1; }
@cat $(GRADE_CLASS_DIR)/$(3).rpt
endef

grade-classes: g148-finish
	$(call GRADE_CLASS_RUN,$(GRADE_BUILD)/place/$(TOP)_placed.odb,,place)
	$(call GRADE_CLASS_RUN,$(GRADE_BUILD)/finish/$(TOP)_final.odb,$(GRADE_BUILD)/finish/$(TOP).spef,final)

# The report on the released placement, and on it with an SDC that clocks
# only reg_clk, where every core_clk class is empty and the report must fail
grade-classes-check: place
	$(call GRADE_CLASS_RUN,$(PLACED_ODB),,check_good)
	@printf 'create_clock -name reg_clk -period 20 [get_ports reg_clk]\n' > $(GRADE_CLASS_DIR)/reg_clk_only.sdc
	@if CLASS_ODB='$(PLACED_ODB)' CLASS_SDC=$(GRADE_CLASS_DIR)/reg_clk_only.sdc CLASS_REPORT=$(GRADE_CLASS_DIR)/check_bad.rpt \
	    $(PNR) flow/path_classes.tcl > $(GRADE_CLASS_DIR)/check_bad.log 2>&1; then \
	    echo "FAIL: the path-class report passed with empty classes"; exit 1; \
	else echo "PASS: the path-class report failed on empty classes: $$(grep -c FLOW-FAIL $(GRADE_CLASS_DIR)/check_bad.log) classes"; fi

.PHONY: grade-classes grade-classes-check

# =============================================================================
# Sign-off and the project's own checks
# =============================================================================

GRADE_STAGES := g148-synth g148-gds g148-eco-gds

signoff-148-run:
	signoff run $(GRADE_SIGNOFF_CONFIG) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(BUILD)/signoff/$(GRADE_TOP)

signoff-148-eco-run:
	signoff run $(GRADE_ECO_SIGNOFF_CONFIG) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(BUILD)/signoff/$(GRADE_ECO_TOP)

# The sub-make's checks read its own sign-off folders, so the runs of the
# grade are linked there
grade-signoff-links:
	@mkdir -p $(GRADE_BUILD)/signoff
	@ln -sfn ../../signoff/$(GRADE_TOP) $(GRADE_BUILD)/signoff/$(TOP)
	@ln -sfn ../../signoff/$(GRADE_ECO_TOP) $(GRADE_BUILD)/signoff/$(TOP)_eco

# A drop-in grade keeps the 135 MHz base's macros, power pins and top grid:
# its macro placements, TopMetal layers and their vias must equal that
# revision's, while its standard cells and wires are its own
grade-drop-in: gds g148-gds
	@mkdir -p $(GRADE_BUILD)/checks
	$(KLAYOUT_PYTHON) scripts/mask_diff.py $(FINAL_GDS) $(GRADE_BUILD)/gds/$(TOP).gds --names $(PLATFORM)/sg13g2.map \
	    --same $(MASK_DIFF_SAME) --free-cells 'sg13g2_*' --output $(GRADE_BUILD)/checks/drop_in.txt

grade-checks: grade-src grade-signoff-links
	@$(GRADE_MAKE) backend-checks eco-backend-checks eco-gap equiv-eco handoff
	@$(MAKE) --no-print-directory grade-rate grade-classes grade-drop-in

grade-readback: grade-src grade-signoff-links
	@$(GRADE_MAKE) -k handoff-readback eco-handoff-readback

signoff-148: $(GRADE_STAGES)
	$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) signoff-148-run signoff-148-eco-run
	$(MAKE) --no-print-directory grade-checks
	$(MAKE) --no-print-directory grade-readback

# The grade's RTL is the error interrupt's, whose mutants CI runs already,
# so the grade's fast run adds the bench and coverage at its own clock
grade-signoff-fast: grade-src
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design,bench,coverage --out $(BUILD)/signoff/g148_fast

.PHONY: signoff-148-run signoff-148-eco-run grade-signoff-links grade-drop-in grade-checks grade-readback signoff-148 grade-signoff-fast
