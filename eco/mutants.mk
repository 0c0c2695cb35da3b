# =============================================================================
# mutants.mk  Own mutants of the error interrupt change
# =============================================================================

# Each patch changes one statement of the change in a copy of the patched
# sources, and the errors or registers run must fail on every copy
IRQ_MUTANT_PATCH_DIR ?= eco/mutants
IRQ_MUTANT_DIR       := $(IRQ_DIR)/mutants
IRQ_MUTANT_RUNS      := +test=errors +test=registers
IRQ_MUTANT_NAMES      = $(basename $(notdir $(wildcard $(IRQ_MUTANT_PATCH_DIR)/*.patch)))
IRQ_MUTANT_VERDICTS   = $(foreach name,$(IRQ_MUTANT_NAMES),$(IRQ_MUTANT_DIR)/$(name)/verdict)

# =============================================================================
# One mutant
# =============================================================================

# A run that fails catches the mutant. A copy that does not build, or a bench
# that gives no verdict, stops the target.
$(IRQ_MUTANT_DIR)/%/verdict: $(IRQ_MUTANT_PATCH_DIR)/%.patch $(IRQ_SRC)/patched scripts/run_bench.sh
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r $(IRQ_SRC)/rtl $(IRQ_SRC)/tb $(@D)/
	@patch -d $(@D) -p1 --quiet --no-backup-if-mismatch < $<
	@python3 -c 'import json, sys; \
	    source, copy = sys.argv[2] + "/", sys.argv[3] + "/"; \
	    design = json.load(open(sys.argv[1])); \
	    moved = [name for name in design["files"] + design["bench"]["files"] if not name.startswith(source)]; \
	    sys.exit("files outside " + source + ": " + " ".join(moved)) if moved else None; \
	    design["files"] = [copy + name[len(source):] for name in design["files"]]; \
	    design["bench"]["files"] = [copy + name[len(source):] for name in design["bench"]["files"]]; \
	    design["bench"]["plusargs"] = sys.argv[4:]; \
	    json.dump(design, open(copy + "design.json", "w"), indent=2)' \
	    $(IRQ_DESIGN) $(IRQ_SRC) $(@D) $(IRQ_MUTANT_RUNS)
	@status=0; \
	VERILATE='$(SIM_VERILATE)' BENCH_DESIGN=$(@D)/design.json BENCH_BUILD=$(@D)/bench \
	    bash scripts/run_bench.sh >$(@D)/bench.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^run_bench: all [0-9]* runs passed' $(@D)/bench.log; then \
	    echo survived >$@; \
	elif [ $$status -ne 0 ] && grep -q '^run_bench: [0-9]* of [0-9]* runs failed' $(@D)/bench.log; then \
	    echo caught >$@; \
	else \
	    echo "irq-mutants: $* gave no verdict, see $(@D)/bench.log" >&2; tail -5 $(@D)/bench.log >&2; exit 1; \
	fi
	@echo "$*: $$(cat $@)"; grep -E -A1 'BENCH FAIL' $(@D)/bench.log | head -2

# =============================================================================
# All mutants
# =============================================================================

irq-mutants: $(IRQ_MUTANT_VERDICTS)
	@test -n "$^" || { echo "irq-mutants: no mutant patch in $(IRQ_MUTANT_PATCH_DIR)" >&2; exit 1; }
	@caught=$$(grep -l -x caught $^ | wc -l); \
	echo "irq-mutants: $$caught of $(words $^) mutants caught"; \
	if [ $$caught -ne $(words $^) ]; then \
	    echo "irq-mutants: survivors:" $$(grep -L -x caught $^ | xargs -n 1 dirname | xargs -n 1 basename) >&2; \
	    exit 1; \
	fi

.PHONY: irq-mutants
