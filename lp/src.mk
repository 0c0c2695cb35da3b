# =============================================================================
# src.mk  Low-power revision's patched sources, bench and macro enables
# =============================================================================

# The revision's RTL and bench changes are a patch applied after the error
# interrupt's patch, on a copy of the released sources
LP_TOP     := $(TOP)_lp
LP_DIR     := $(BUILD)/lp
LP_SRC     := $(LP_DIR)/src
LP_PATCH   := lp/$(LP_TOP).patch
LP_DESIGN  := lp/$(LP_TOP).json
LP_BASE    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# Bench runs that the revision adds to the error interrupt's, one word each.
# The error interrupt's description already holds the twelve runs that a
# bench may have, so the word reuse cases run inside the edges run.
LP_BENCH_RUNS :=

# Design descriptions name the copies below build/. A run with another
# BUILD reads a copy of the description moved there.
# $(1): description, $(2): copy to write, $(3): bench files to add, $(4): the
# bench runs, or nothing to keep the description's
define LP_DESIGN_COPY
python3 -c 'import json, sys; \
    design = json.load(open(sys.argv[1])); build = sys.argv[3].rstrip("/") + "/"; \
    moved = lambda names: [build + name[6:] if name.startswith("build/") else name for name in names]; \
    design["files"] = moved(design["files"]); \
    design["bench"]["files"] = moved(design["bench"]["files"]) + sys.argv[4].split(); \
    design["bench"]["plusargs"] = sys.argv[5:] or design["bench"]["plusargs"]; \
    json.dump(design, open(sys.argv[2], "w"), indent=2)' $(1) $(2) $(BUILD) '$(3)' $(4)
endef

# =============================================================================
# Patched copy of the sources
# =============================================================================

lp-src_FILES = $(LP_BASE) $(BENCH_FILES) $(IRQ_PATCH) $(LP_PATCH)

$(LP_SRC)/patched: $(BUILD)/lp-src.inputs
	$(if $(LP_BASE),,$(error design.json lists no RTL files))
	@rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	@cp --parents $(LP_BASE) $(BENCH_FILES) $(LP_SRC)/
	@cd $(LP_SRC) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$(IRQ_PATCH)
	@cd $(LP_SRC) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$(LP_PATCH)
	@echo "$(IRQ_PATCH) and $(LP_PATCH) applied to a copy in $(LP_SRC)"
	@touch $@

# The revision's design description is the error interrupt's with the
# sources moved to the revision's copy and the listed runs added
lp-design-check:
	@python3 -c 'import json, sys; \
	    base = json.load(open(sys.argv[1])); changed = json.load(open(sys.argv[2])); \
	    move = lambda names: [name.replace("build/irq/src/", "build/lp/src/", 1) for name in names]; \
	    base["files"] = move(base["files"]); \
	    base["bench"]["files"] = move(base["bench"]["files"]); \
	    base["bench"]["plusargs"] += sys.argv[3:]; \
	    sys.exit(0 if base == changed else sys.argv[2] + " is not " + sys.argv[1] + " on the revision copy with the listed runs added")' \
	    $(IRQ_DESIGN) $(LP_DESIGN) $(LP_BENCH_RUNS)
	@echo "$(LP_DESIGN) is $(IRQ_DESIGN) on the revision's copy with $(words $(LP_BENCH_RUNS)) runs added"

lp-src: $(LP_SRC)/patched lp-design-check

.PHONY: lp-src lp-design-check

# =============================================================================
# Bench
# =============================================================================

LP_BENCH_DIR := $(LP_DIR)/bench

lp-bench: lp-src
	@mkdir -p $(LP_BENCH_DIR)
	@$(call LP_DESIGN_COPY,$(LP_DESIGN),$(LP_BENCH_DIR)/design.json)
	VERILATE='$(SIM_VERILATE)' BENCH_DESIGN=$(LP_BENCH_DIR)/design.json BENCH_BUILD=$(LP_BENCH_DIR) \
	    bash scripts/run_bench.sh

.PHONY: lp-bench

# =============================================================================
# SRAM macro enables on the workload
# =============================================================================

# Cycles of each macro with its enable high in the workload's frame, split
# into reads and writes, from tb/gdc_enable_count.sv bound into the bench.
# Every macro instance below must be counted, and no other.
LP_ENABLES_DIR     := $(LP_DIR)/enables
LP_MACRO_INSTANCES := $(foreach bank,0 1 2 3 4 5 6 7,u_cache_core.u_bank_array.g_bank[$(bank)].u_sram.g_256x64.u_macro) \
                      u_cache_core.u_tag_unit.u_tag_bank0.g_64x64.u_macro \
                      u_cache_core.u_tag_unit.u_tag_bank1.g_64x64.u_macro \
                      u_cache_core.u_req_fifo0.u_sram.u_macro \
                      u_cache_core.u_req_fifo1.u_sram.u_macro \
                      u_mesh_fetch.u_buffer.g_256x32.u_macro \
                      u_out_fifo.u_macro.g_64x64.u_macro

# The table keeps the order of the list above. A count that is not a whole
# number stops the target.
LP_ENABLES_TABLE = python3 -c 'import csv, sys; \
    rows = list(csv.DictReader(open(sys.argv[1]), delimiter="\t")); expected = sys.argv[3:]; \
    found = [row["instance"] for row in rows]; \
    missing = [name for name in expected if name not in found]; extra = [name for name in found if name not in expected]; \
    sys.exit("macro-enables: not counted: " + " ".join(missing)) if missing else None; \
    sys.exit("macro-enables: not expected: " + " ".join(extra)) if extra else None; \
    sys.exit("macro-enables: an instance is counted twice") if len(found) != len(set(found)) else None; \
    counts = [[int(row[key]) for key in ("reads", "writes", "enabled", "cycles")] for row in rows]; \
    sys.exit("macro-enables: no workload cycles counted") if min(count[3] for count in counts) <= 0 else None; \
    rows.sort(key=lambda row: expected.index(row["instance"])); \
    table = csv.DictWriter(open(sys.argv[2], "w"), fieldnames=list(rows[0]), delimiter="\t", lineterminator="\n"); \
    table.writeheader(); table.writerows(rows)'

# $(1): revision key, $(2): its design description
define LP_ENABLES_RULE
macro-enables-$(1): $(1)-src
	@rm -rf $$(LP_ENABLES_DIR)/$(1) $$(LP_ENABLES_DIR)/$(1).tsv && mkdir -p $$(LP_ENABLES_DIR)/$(1)
	@$$(call LP_DESIGN_COPY,$(2),$$(LP_ENABLES_DIR)/$(1)/design.json,tb/gdc_enable_count.sv,'+test=workload +enables=$$(LP_ENABLES_DIR)/$(1)/enables.tsv')
	@VERILATE='$$(SIM_VERILATE)' BENCH_DESIGN=$$(LP_ENABLES_DIR)/$(1)/design.json BENCH_BUILD=$$(LP_ENABLES_DIR)/$(1) \
	    bash scripts/run_bench.sh > $$(LP_ENABLES_DIR)/$(1)/bench.log 2>&1 \
	    || { tail -5 $$(LP_ENABLES_DIR)/$(1)/bench.log; echo "macro-enables: the workload run on $(1) failed"; exit 1; }
	@$$(LP_ENABLES_TABLE) $$(LP_ENABLES_DIR)/$(1)/enables.tsv $$(LP_ENABLES_DIR)/$(1).tsv \
	    $$(foreach name,$$(LP_MACRO_INSTANCES),'$$(name)')
	@echo "Macro enables of $(1) on the workload, in $$(LP_ENABLES_DIR)/$(1).tsv"
	@column -t $$(LP_ENABLES_DIR)/$(1).tsv
endef

$(eval $(call LP_ENABLES_RULE,irq,$(IRQ_DESIGN)))
$(eval $(call LP_ENABLES_RULE,lp,$(LP_DESIGN)))

macro-enables: macro-enables-irq macro-enables-lp

.PHONY: macro-enables macro-enables-irq macro-enables-lp

# =============================================================================
# Data bank reads under word reuse
# =============================================================================

# Word reuse changes no port, so only the macro enables show it. Each data
# bank's reads per output sample must stay under a bound in the workload and
# in the reuse cases whose fills land on other words of the held word's bank.
# Sign-off's bench may not bind probes into the design, so these runs stand
# outside it. The table gives the range over the eight banks for the
# revision, for the revision with reuse off, and for the revision with every
# fill write dropping its bank's held word.
#
#   Run        Revision          Reuse off         Any fill drops    Bound
#   workload   0.0572 - 0.0587   0.1768 - 0.1801   0.0656 - 0.0679   0.0625
#   other      0.0102 - 0.0109   0.1367 - 0.1547   0.0125 - 0.0219   0.016
#   stall      0.0102 - 0.0109   0.1367 - 0.1547   0.0129 - 0.0168   0.016
#
# The workload's bound, one read in 16 samples, lies 6% above the revision
# and 5% below any single bank whose fills all drop its held word. The
# cases' bound is 1.5 times the revision's reads.
LP_READS_DIR  := $(LP_DIR)/reads
LP_READS_RUNS := '+test=workload +data_reads_max=0.0625' \
                 '+test=reuse +case=other +data_reads_max=0.016' \
                 '+test=reuse +case=stall +data_reads_max=0.016'

lp-reuse-reads: lp-src
	@rm -rf $(LP_READS_DIR) && mkdir -p $(LP_READS_DIR)
	@$(call LP_DESIGN_COPY,$(LP_DESIGN),$(LP_READS_DIR)/design.json,tb/gdc_enable_count.sv,$(LP_READS_RUNS))
	VERILATE='$(SIM_VERILATE)' BENCH_DESIGN=$(LP_READS_DIR)/design.json BENCH_BUILD=$(LP_READS_DIR) \
	    bash scripts/run_bench.sh

.PHONY: lp-reuse-reads
