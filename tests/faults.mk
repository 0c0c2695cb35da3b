# =============================================================================
# faults.mk  Directed reset bench, and planted faults the benches must catch
# =============================================================================

# The directed bench of a core reset while a read request waits in the block
# (tb/tarqeq_gdc_reset_tb.sv), run on the RTL of the design description
RESET_BENCH_DIR   := $(BUILD)/reset_bench
RESET_BENCH_ARGS  := --bench tb/tarqeq_gdc_reset_tb.sv tarqeq_gdc_reset_tb --runs +test=reset_request

reset-bench:
	@mkdir -p $(RESET_BENCH_DIR)
	python3 scripts/bench_design.py $(DESIGN) $(RESET_BENCH_DIR)/design.json $(RESET_BENCH_ARGS)
	VERILATE='$(SIM_VERILATE)' BENCH_DESIGN=$(RESET_BENCH_DIR)/design.json BENCH_BUILD=$(RESET_BENCH_DIR)/bench \
	    bash scripts/run_bench.sh

.PHONY: reset-bench

# Each patch in tests/cases/faults changes one statement of the RTL in a copy
# of rtl/ and tb/. Its line '# runs: ...' names the bench runs that must fail
# on the copy, and a line '# bench: FILE TOP' names another bench than the
# design description's. A fault whose runs all pass survives and fails the
# target.
FAULT_PATCH_DIR ?= tests/cases/faults
FAULT_DIR       := $(BUILD)/faults
FAULT_NAMES      = $(basename $(notdir $(wildcard $(FAULT_PATCH_DIR)/*.patch)))
FAULT_VERDICTS   = $(foreach name,$(FAULT_NAMES),$(FAULT_DIR)/$(name)/verdict)

faults_FILES  = $(DESIGN) $(wildcard rtl/*.v tb/*.sv) scripts/run_bench.sh scripts/bench_design.py tests/faults.mk
faults_VALUES = $(SIM_VERILATE)

# =============================================================================
# One fault
# =============================================================================

# A failing run catches the fault. A patch that does not apply or names no
# runs, a copy that does not build, or a bench that gives no verdict stops
# the target.
$(FAULT_DIR)/%/verdict: $(FAULT_PATCH_DIR)/%.patch $(BUILD)/faults.inputs
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r rtl tb $(@D)/
	@patch -d $(@D) -p1 --quiet --no-backup-if-mismatch < $<
	@runs=$$(sed -n 's/^# runs: *//p' $<); bench=$$(sed -n 's/^# bench: *//p' $<); \
	test -n "$$runs" || { echo "fault-checks: $< names no runs" >&2; exit 1; }; \
	python3 scripts/bench_design.py $(DESIGN) $(@D)/design.json --copy $(@D) \
	    $${bench:+--bench $$bench} --runs "$$runs"
	@status=0; \
	VERILATE='$(SIM_VERILATE)' BENCH_DESIGN=$(@D)/design.json BENCH_BUILD=$(@D)/bench \
	    bash scripts/run_bench.sh >$(@D)/bench.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^run_bench: all [0-9]* runs passed' $(@D)/bench.log; then \
	    echo survived >$@; \
	elif [ $$status -ne 0 ] && grep -q '^run_bench: [0-9]* of [0-9]* runs failed' $(@D)/bench.log; then \
	    echo caught >$@; \
	else \
	    echo "fault-checks: $* gave no verdict, see $(@D)/bench.log" >&2; tail -5 $(@D)/bench.log >&2; exit 1; \
	fi
	@echo "$*: $$(cat $@)"; grep -m 1 'first error' $(@D)/bench.log || true

# =============================================================================
# All faults
# =============================================================================

fault-checks: $(FAULT_VERDICTS)
	@test -n "$^" || { echo "fault-checks: no fault patch in $(FAULT_PATCH_DIR)" >&2; exit 1; }
	@caught=$$(grep -l -x caught $^ | wc -l); \
	echo "fault-checks: $$caught of $(words $^) faults caught"; \
	if [ $$caught -ne $(words $^) ]; then \
	    echo "fault-checks: survivors:" $$(grep -L -x caught $^ | xargs -n 1 dirname | xargs -n 1 basename) >&2; \
	    exit 1; \
	fi

.PHONY: fault-checks
