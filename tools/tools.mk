# =============================================================================
# tools.mk  Team tool commands and their options
# =============================================================================

# =============================================================================
# Commands
# =============================================================================

SYNTH := gatesyn
PNR   := laypnr -no_init -no_splash -exit -threads $(THREADS)
PNR_HOOKS := tools/pnr_hooks.tcl
SIM   := poppy
SIM_VERILATE := poppy verilate
EQUIV := eqcheck

SYNTH_VERSION = $(shell $(SYNTH) --version)
PNR_VERSION   = $(shell laypnr --version)
SIM_VERSION   = $(shell $(SIM) --version)
EQUIV_VERSION = $(shell $(EQUIV) --version)

# =============================================================================
# Lint
# =============================================================================

# Kit cells and macros are read as port-only modules, because the kit's
# models use primitives that lint refuses
LINT_KIT_MODULES := sg13g2_slgcp_1 $(SRAM_MASTERS)
LINT_KIT_MODELS   = $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    $(foreach master,$(SRAM_MASTERS),$(KIT)/sg13g2_sram/verilog/$(master).v) \
                    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
LINT_FLAGS       := --rules chip --portable --strict --no-latches

define LINT_RUN
@echo "Lint of $(TOP), log in $(LINT_DIR)/lint.log"
@$(SYNTH) ports $(addprefix --top ,$(LINT_KIT_MODULES)) -o $(LINT_DIR)/kit_ports.json $(LINT_KIT_MODELS) \
    > $(LINT_DIR)/ports.log 2>&1 || { cat $(LINT_DIR)/ports.log; exit 1; }
@python3 tools/kit_stubs.py $(LINT_DIR)/kit_ports.json $(LINT_DIR)/kit_stubs.v
@$(SYNTH) lint $(LINT_FLAGS) --top $(TOP) --ours $(LINT_DIR)/kit_stubs.v --empty-blackboxes $(RTL_FILES) \
    > $(LINT_DIR)/lint.log 2>&1; status=$$?; grep -e '^ERROR' -e '^Warning' $(LINT_DIR)/lint.log; exit $$status
endef

# =============================================================================
# Synthesis
# =============================================================================

SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_SDC_DIR := /opt/signoff

define SYNTH_RUN
@echo "Synthesis of $(TOP) at MISS_DEPTH=$(MISS_DEPTH), log in $(SYNTH_DIR)/synth.log"
@SYNTH_TOP='$(TOP)' \
SYNTH_OUT='$(SYNTH_DIR)' \
SYNTH_LIBS='$(SYNTH_LIB_FILES)' \
SYNTH_LEFS='$(LEF_FILES)' \
SYNTH_DONT_USE='$(DONT_USE_CELLS)' \
SYNTH_RTL='$(RTL_FILES)' \
SYNTH_SDC='$(SDC_FUNC)' \
SYNTH_SDC_DIR='$(SYNTH_SDC_DIR)' \
MISS_DEPTH='$(MISS_DEPTH)' \
THREADS='$(THREADS)' \
$(SYNTH) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
endef

# =============================================================================
# Equivalence
# =============================================================================

# The reference is the RTL as word-level cells, without the scan outputs,
# which only the netlist after scan stitching drives
define EQUIV_REF_RUN
@echo "Equivalence reference of $(TOP), log in $(EQUIV_REF_DIR)/ref.log"
@$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIB_FILES)) -G MISS_DEPTH=$(MISS_DEPTH) \
    $(addprefix --remove-port ,$(SCAN_OUTPUTS)) --findings $(EQUIV_REF_DIR)/ref.findings \
    -o $(EQUIV_REF_DIR)/ref.v $(RTL_FILES) > $(EQUIV_REF_DIR)/ref.log 2>&1 || { tail -30 $(EQUIV_REF_DIR)/ref.log; exit 1; }
endef

EQUIV_WALL_S   := 1200
EQUIV_GOLDEN_X := free

# A job runs in the real folder with its inputs one folder below, because
# the checker refuses paths through links and inputs beside the job.
# $(1): job folder, $(2): netlist, $(3): hints folder
define EQUIV_RUN
@echo "Equivalence of $(2) against the RTL, job in $(1)"
@rm -rf $(1) && mkdir -p $(1)
@tclsh tools/equiv/prepare.tcl -folder $(1) -top $(TOP) -netlist $(2) -hints $(3) \
    -reference $(EQUIV_REF_DIR)/ref.v -findings $(EQUIV_REF_DIR)/ref.findings \
    -remove '$(SCAN_OUTPUTS)' -liberty '$(SYNTH_LIB_FILES)' -clocks '$(CLOCK_PORTS)' \
    -constants '$(SCAN_HOLD)' -golden_x $(EQUIV_GOLDEN_X) -wall $(EQUIV_WALL_S) -threads $(THREADS)
@cd $(1) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; grep 'Verdict' run.log; \
    if [ $$status -ne 0 ]; then tail -20 run.log; echo "equivalence: exit $$status, only 0 passes"; exit 1; fi
endef

# The scope of a functional change: a netlist against another synthesis,
# with every register paired by name, must differ in exactly the expected
# registers' next states.
# $(1): job folder, $(2): netlist, $(3): reference netlist, $(4): its black
# boxes, $(5): registers expected to differ, $(6): summary file
define EQUIV_SCOPE_RUN
@echo "Scope of $(2) against $(3), job in $(1)"
@rm -rf $(1) && mkdir -p $(1)
@tclsh tools/equiv/prepare.tcl -folder $(1) -top $(TOP) -netlist $(2) -reference $(3) -boxes $(4) \
    -reference_netlist 1 -paired 1 -remove '$(SCAN_OUTPUTS)' -liberty '$(SYNTH_LIB_FILES)' \
    -clocks '$(CLOCK_PORTS)' -constants '$(SCAN_HOLD)' -golden_x $(EQUIV_GOLDEN_X) -wall $(EQUIV_WALL_S) -threads $(THREADS)
@(cd $(1) && $(EQUIV) --config job.yaml > run.log 2>&1); grep 'Verdict' $(1)/run.log; \
    python3 tools/equiv/scope.py $(1)/report.json --expect $(foreach register,$(5),'$(register)') --output $(6)
endef

# =============================================================================
# Installation
# =============================================================================

tools-check:
	@for command in gatesyn laypnr poppy eqcheck; do \
	    command -v $$command >/dev/null || { echo "$$command is not installed"; exit 1; }; \
	done
	@echo "$(SYNTH_VERSION)"
	@echo "$(PNR_VERSION)"
	@echo "$(SIM_VERSION)"
	@echo "$(EQUIV_VERSION)"

.PHONY: tools-check
