# =============================================================================
# irq.mk  Error interrupt revisions as metal-only functional ECOs
# =============================================================================

# The change is an RTL and testbench patch on a copy of the frozen sources,
# and a metal-only ECO on the spare cells of the signed-off routed databases
IRQ_TOP        := $(TOP)_irq
ECO_IRQ_TOP    := $(TOP)_eco_irq
IRQ_DIR        := $(BUILD)/irq
IRQ_SRC        := $(IRQ_DIR)/src
IRQ_PATCH      := eco/$(IRQ_TOP).patch
IRQ_DESIGN     := eco/$(IRQ_TOP).json
BENCH_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
IRQ_RTL_FILES  := $(addprefix $(IRQ_SRC)/,$(RTL_FILES))
IRQ_BENCH_FILES := $(addprefix $(IRQ_SRC)/,$(BENCH_FILES))

# =============================================================================
# Patched copy of the sources
# =============================================================================

irq-src_FILES = $(RTL_FILES) $(BENCH_FILES) $(IRQ_PATCH)

$(IRQ_SRC)/patched: $(BUILD)/irq-src.inputs
	@rm -rf $(IRQ_SRC) && mkdir -p $(IRQ_SRC)
	@cp --parents $(RTL_FILES) $(BENCH_FILES) $(IRQ_SRC)/
	@cd $(IRQ_SRC) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$(IRQ_PATCH)
	@echo "$(IRQ_PATCH) applied to a copy in $(IRQ_SRC)"
	@touch $@

# The patched copy's design description is design.json with the sources
# moved to the copy, and nothing else changed
irq-design-check:
	@python3 -c 'import json, sys; \
	    base = json.load(open(sys.argv[1])); changed = json.load(open(sys.argv[2])); copy = sys.argv[3] + "/"; \
	    base["files"] = [copy + name for name in base["files"]]; \
	    base["bench"]["files"] = [copy + name for name in base["bench"]["files"]]; \
	    sys.exit(0 if base == changed else sys.argv[2] + " is not " + sys.argv[1] + " on the patched copy")' \
	    design.json $(IRQ_DESIGN) $(IRQ_SRC)

irq-src: $(IRQ_SRC)/patched irq-design-check

.PHONY: irq-src irq-design-check

# =============================================================================
# Start database
# =============================================================================

# The ECO starts from the signed-off base, so the rebuilt final DEF must
# equal the one of its run of record. GDS files carry time stamps and are
# compared by mask-diff instead.
IRQ_BASE_SUM := eco/base_def.sha256

# $(1): file of sums, with build/ standing for the build folder
define SUM_CHECK
(grep -v '^#' $(1) | sed 's| build/| $(BUILD)/|' | sha256sum --check --strict --quiet \
    || { echo "a file differs from its sum in $(1); the ECO stops"; exit 1; })
endef

irq-base-check: finish
	@$(call SUM_CHECK,$(IRQ_BASE_SUM))
	@echo "$(FINAL_DEF) equals the base's run of record"

# Sum of the signed-off base's DEF, which gates the change; build/ stands for
# the build folder. Written once the base is signed off.
irq-base-sum: finish
	@{ echo "# Signed-off routed base of tarqeq_gdc, which the error interrupt starts from;"; \
	   echo "# build/ stands for the build folder. Written by make irq-base-sum."; \
	   sha256sum $(FINAL_DEF) | sed 's| $(BUILD)/| build/|'; } > $(IRQ_BASE_SUM)
	@cat $(IRQ_BASE_SUM)

.PHONY: irq-base-check irq-base-sum

# =============================================================================
# Metal-only ECO on the base revision
# =============================================================================

IRQ_ECO_DIR  := $(IRQ_DIR)/eco
IRQ_ODB      := $(IRQ_ECO_DIR)/$(IRQ_TOP)_final.odb
IRQ_DEF      := $(IRQ_ECO_DIR)/$(IRQ_TOP)_final.def
IRQ_NETLIST  := $(IRQ_ECO_DIR)/$(IRQ_TOP)_final.v
IRQ_SPEF     := $(IRQ_ECO_DIR)/$(IRQ_TOP).spef

irq_FILES  = $(FINAL_ODB) flow/eco_irq.tcl $(BACKEND_SCRIPTS) $(SDC_FUNC) $(SDC_COMMON) $(LIBS_SLOW) $(LIBS_FAST)
irq_VALUES = THREADS=$(THREADS) $(PNR_VERSION)

$(IRQ_ODB): $(BUILD)/irq.inputs
	$(call BACKEND_RUN,eco_irq,flow/eco_irq.tcl,$(IRQ_ECO_DIR),IRQ_ECO_DIR='$(IRQ_ECO_DIR)' \
	    IRQ_DESIGN_NAME='$(IRQ_TOP)' BASE_ODB='$(FINAL_ODB)')
	@cat $(IRQ_ECO_DIR)/eco.rpt

$(IRQ_DEF) $(IRQ_NETLIST) $(IRQ_SPEF): $(IRQ_ODB)
	@test -f $@

irq: irq-base-check
	@$(MAKE) --no-print-directory $(IRQ_ODB)

.PHONY: irq

# =============================================================================
# Metal-only ECO on the late revision
# =============================================================================

# The same spare change, by the same stage, on the signed-off late routed
# database, which holds the masks of the late floorplan. The rebuilt late
# DEF must equal the one of its run of record.
ECO_IRQ_BASE_SUM := eco/late_def.sha256

irq-late-check: eco
	@$(call SUM_CHECK,$(ECO_IRQ_BASE_SUM))
	@echo "$(ECO_DEF) equals the late revision's run of record"

# Sum of the signed-off late revision's DEF; build/ stands for the build
# folder. Written once the late revision is signed off.
irq-late-sum: eco
	@{ echo "# Signed-off routed late revision tarqeq_gdc_eco, which the error interrupt starts from;"; \
	   echo "# build/ stands for the build folder. Written by make irq-late-sum."; \
	   sha256sum $(ECO_DEF) | sed 's| $(BUILD)/| build/|'; } > $(ECO_IRQ_BASE_SUM)
	@cat $(ECO_IRQ_BASE_SUM)

.PHONY: irq-late-check irq-late-sum

ECO_IRQ_DIR     := $(IRQ_DIR)/late
ECO_IRQ_ODB     := $(ECO_IRQ_DIR)/$(ECO_IRQ_TOP)_final.odb
ECO_IRQ_DEF     := $(ECO_IRQ_DIR)/$(ECO_IRQ_TOP)_final.def
ECO_IRQ_NETLIST := $(ECO_IRQ_DIR)/$(ECO_IRQ_TOP)_final.v
ECO_IRQ_SPEF    := $(ECO_IRQ_DIR)/$(ECO_IRQ_TOP).spef

eco-irq_FILES  = $(ECO_ODB) flow/eco_irq.tcl $(BACKEND_SCRIPTS) \
                 $(SDC_ECO_FUNC) $(SDC_ECO_PORTS) $(SDC_FUNC) $(SDC_COMMON) $(LIBS_SLOW) $(LIBS_FAST)
eco-irq_VALUES = THREADS=$(THREADS) $(PNR_VERSION)

$(ECO_IRQ_ODB): $(BUILD)/eco-irq.inputs
	$(call BACKEND_RUN,eco_irq,flow/eco_irq.tcl,$(ECO_IRQ_DIR),IRQ_ECO_DIR='$(ECO_IRQ_DIR)' \
	    IRQ_DESIGN_NAME='$(ECO_IRQ_TOP)' BASE_ODB='$(ECO_ODB)' SDC_FUNC='$(SDC_ECO_FUNC)')
	@cat $(ECO_IRQ_DIR)/eco.rpt

$(ECO_IRQ_DEF) $(ECO_IRQ_NETLIST) $(ECO_IRQ_SPEF): $(ECO_IRQ_ODB)
	@test -f $@

eco-irq: irq-late-check
	@$(MAKE) --no-print-directory $(ECO_IRQ_ODB)

.PHONY: eco-irq

# =============================================================================
# Synthesis of the patched copy
# =============================================================================

# Sign-off's equivalence and RTL checks compare the changed revisions with
# this netlist and with the patched RTL
IRQ_SYNTH_DIR     := $(IRQ_DIR)/synth
IRQ_SYNTH_NETLIST := $(IRQ_SYNTH_DIR)/$(TOP).v

irq-synth_FILES  = $(IRQ_RTL_FILES) $(SDC_FUNC) $(SDC_COMMON) $(SYNTH_SCRIPT) \
                   tools/tools.mk $(SYNTH_LIB_FILES) $(LEF_FILES)
irq-synth_VALUES = $(synth_VALUES)

$(IRQ_SYNTH_NETLIST): RTL_FILES = $(IRQ_RTL_FILES)
$(IRQ_SYNTH_NETLIST): SYNTH_DIR = $(IRQ_SYNTH_DIR)
$(IRQ_SYNTH_NETLIST): $(BUILD)/irq-synth.inputs
	@mkdir -p $(IRQ_SYNTH_DIR)
	$(SYNTH_RUN)
	@grep -h -e '^cells' -e '^registers' -e '^area' -e 'slack' $(IRQ_SYNTH_DIR)/results.rpt

# The patched files are hashed only once they have been written
irq-synth: irq-src
	@$(MAKE) --no-print-directory $(IRQ_SYNTH_NETLIST)

.PHONY: irq-synth

# =============================================================================
# Equivalence with the patched RTL
# =============================================================================

IRQ_EQUIV_DIR     := $(IRQ_DIR)/equiv
IRQ_EQUIV_REF_DIR := $(IRQ_EQUIV_DIR)/ref
IRQ_EQUIV_FILES    = $(IRQ_EQUIV_REF_DIR)/ref.v tools/equiv/prepare.tcl tools/equiv/job.yaml tools/tools.mk

irq-equiv-ref_FILES  = $(IRQ_RTL_FILES) $(SYNTH_LIB_FILES) tools/tools.mk
irq-equiv-ref_VALUES = $(equiv-ref_VALUES)

$(IRQ_EQUIV_REF_DIR)/ref.v: RTL_FILES = $(IRQ_RTL_FILES)
$(IRQ_EQUIV_REF_DIR)/ref.v: EQUIV_REF_DIR = $(IRQ_EQUIV_REF_DIR)
$(IRQ_EQUIV_REF_DIR)/ref.v: $(BUILD)/irq-equiv-ref.inputs
	@mkdir -p $(IRQ_EQUIV_REF_DIR)
	$(EQUIV_REF_RUN)

# $(1): job name, $(2): netlist, $(3): hints folder
define IRQ_EQUIV_RULE
irq-equiv-$(1)_FILES  = $$(IRQ_EQUIV_FILES) $(2)
irq-equiv-$(1)_VALUES = $$(EQUIV_VERSION)

$$(IRQ_EQUIV_DIR)/$(1)/passed: EQUIV_REF_DIR = $$(IRQ_EQUIV_REF_DIR)
$$(IRQ_EQUIV_DIR)/$(1)/passed: $$(IRQ_EQUIV_REF_DIR)/ref.v $$(BUILD)/irq-equiv-$(1).inputs
	$$(call EQUIV_RUN,$$(realpath $$(BUILD))/irq/equiv/$(1),$$(abspath $(2)),$$(abspath $(3)))
	@touch $$@
endef

$(eval $(call IRQ_EQUIV_RULE,synth,$(IRQ_SYNTH_NETLIST),$(IRQ_SYNTH_DIR)/stages))
$(eval $(call IRQ_EQUIV_RULE,base,$(IRQ_NETLIST),$(IRQ_SYNTH_DIR)/stages))
$(eval $(call IRQ_EQUIV_RULE,late,$(ECO_IRQ_NETLIST),$(IRQ_SYNTH_DIR)/stages))

# Netlists are hashed only once they have been built
irq-equiv: irq-synth eco-irq
	@$(MAKE) --no-print-directory $(IRQ_EQUIV_DIR)/synth/passed $(IRQ_EQUIV_DIR)/base/passed $(IRQ_EQUIV_DIR)/late/passed

.PHONY: irq-equiv

# =============================================================================
# GDS
# =============================================================================

IRQ_GDS     := $(IRQ_DIR)/gds/$(IRQ_TOP).gds
ECO_IRQ_GDS := $(IRQ_DIR)/late_gds/$(ECO_IRQ_TOP).gds

# $(1): stamp name, $(2): DEF, $(3): GDS
define IRQ_GDS_RULE
$(1)_FILES  = $(2) scripts/gds_merge.py $$(LEF_FILES) $$(CELL_GDS) $$(SRAM_GDS) \
              $$(PLATFORM)/sg13g2.lyt $$(PLATFORM)/sg13g2.map
$(1)_VALUES = $$(gds_VALUES)

$(3): $$(BUILD)/$(1).inputs
	@mkdir -p $$(@D)
	$$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(2) \
	    --tech $$(PLATFORM)/sg13g2.lyt --map $$(PLATFORM)/sg13g2.map \
	    --lef $$(LEF_FILES) --gds $$(CELL_GDS) $$(SRAM_GDS) \
	    --allow-empty '$$(GDS_EMPTY_CELLS)' --output $$@
endef

$(eval $(call IRQ_GDS_RULE,irq-gds,$(IRQ_DEF),$(IRQ_GDS)))
$(eval $(call IRQ_GDS_RULE,eco-irq-gds,$(ECO_IRQ_DEF),$(ECO_IRQ_GDS)))

irq-gds: irq
	@$(MAKE) --no-print-directory $(IRQ_GDS)

eco-irq-gds: eco-irq
	@$(MAKE) --no-print-directory $(ECO_IRQ_GDS)

.PHONY: irq-gds eco-irq-gds

# =============================================================================
# Hand-off views
# =============================================================================

IRQ_VIEWS_DIR     := $(IRQ_DIR)/views
ECO_IRQ_VIEWS_DIR := $(IRQ_DIR)/late_views

# $(1): revision key, $(2): views folder, $(3): routed database, $(4): its
# SPEF, $(5): functional SDC, $(6): shift SDC, $(7): routed DEF, $(8): list of
# disturbed instances, $(9): revision name in the spare list
define IRQ_VIEWS_RULE
$(1)-views_FILES  = $(3) flow/views.tcl $$(BACKEND_SCRIPTS) $(5) $(6) $$(SDC_FUNC) $$(SDC_SHIFT) \
                    $$(SDC_ECO_PORTS) $$(SDC_COMMON) $$(LIBS_SLOW) $$(LIBS_TYP) $$(LIBS_FAST)
$(1)-views_VALUES = THREADS=$$(THREADS) $$(PNR_VERSION)
$(1)_VIEWS_ENV    = FINAL_ODB='$(3)' FINAL_SPEF='$(4)' VIEWS_DIR='$(2)' SDC_FUNC='$(5)' SDC_SHIFT='$(6)'
$(1)_VIEW_FILES   = $$(foreach corner,slow typ fast,$(2)/$$(TOP)_$$(corner).lib $(2)/$$(TOP)_$$(corner).spef) \
                    $(2)/$$(TOP).lef $(2)/$$(TOP)_shift.sdc $(2)/$$(TOP)_spares.txt

$(2)/$$(TOP)_%.spef: $$(BUILD)/$(1)-views.inputs
	$$(call SPEF_CORNER_RUN,$(4),$$*)

$(2)/$$(TOP)_%.lib: $(2)/$$(TOP)_%.spef $$(BUILD)/$(1)-views.inputs
	$$(call BACKEND_RUN,views_$$*,flow/views.tcl,$(2),$$($(1)_VIEWS_ENV) VIEW=$$*)

$(2)/$$(TOP).lef: $(2)/$$(TOP)_typ.spef $$(BUILD)/$(1)-views.inputs
	$$(call BACKEND_RUN,views_abstract,flow/views.tcl,$(2),$$($(1)_VIEWS_ENV) VIEW=abstract)

$(2)/$$(TOP)_shift.sdc: $(2)/$$(TOP)_typ.spef $$(BUILD)/$(1)-views.inputs
	$$(call BACKEND_RUN,views_shift,flow/views.tcl,$(2),$$($(1)_VIEWS_ENV) VIEW=shift)

$(2)/$$(TOP)_spares.txt: $(7) $(8) $(10) scripts/spare_list.py
	@mkdir -p $$(@D)
	python3 scripts/spare_list.py $(7) --revision '$(9)' --functions $(8) $(if $(10),--start-repeaters $(10)) --output $$@
endef

$(eval $(call IRQ_VIEWS_RULE,irq,$(IRQ_VIEWS_DIR),$(IRQ_ODB),$(IRQ_SPEF),$(SDC_FUNC),$(SDC_SHIFT),$(IRQ_DEF),$(IRQ_ECO_DIR)/disturbed.txt,error interrupt))
$(eval $(call IRQ_VIEWS_RULE,eco-irq,$(ECO_IRQ_VIEWS_DIR),$(ECO_IRQ_ODB),$(ECO_IRQ_SPEF),$(SDC_ECO_FUNC),$(SDC_ECO_SHIFT),$(ECO_IRQ_DEF),$(ECO_IRQ_DIR)/disturbed.txt,late error interrupt,$(ECO_DIR)/disturbed.txt))

irq-views: irq
	@$(MAKE) --no-print-directory $(irq_VIEW_FILES)

eco-irq-views: eco-irq
	@$(MAKE) --no-print-directory $(eco-irq_VIEW_FILES)

.PHONY: irq-views eco-irq-views

# =============================================================================
# Read-back of the views
# =============================================================================

IRQ_READBACK_DIR     := $(IRQ_DIR)/readback
ECO_IRQ_READBACK_DIR := $(IRQ_DIR)/late_readback

IRQ_READBACK_INPUTS     = $(call readback_inputs,$(IRQ_VIEWS_DIR),$(IRQ_DEF),$(SDC_FUNC),$(BUILD)/signoff/$(IRQ_TOP)/report.json)
IRQ_READBACK_FILES      = $(call readback_files,$(IRQ_VIEWS_DIR),$(IRQ_DEF),$(SDC_FUNC),$(BUILD)/signoff/$(IRQ_TOP)/report.json)
ECO_IRQ_READBACK_INPUTS = $(call readback_inputs,$(ECO_IRQ_VIEWS_DIR),$(ECO_IRQ_DEF),$(SDC_ECO_FUNC),$(BUILD)/signoff/$(ECO_IRQ_TOP)/report.json)
ECO_IRQ_READBACK_FILES  = $(call readback_files,$(ECO_IRQ_VIEWS_DIR),$(ECO_IRQ_DEF),$(SDC_ECO_FUNC),$(BUILD)/signoff/$(ECO_IRQ_TOP)/report.json)

$(IRQ_READBACK_DIR)/%.done: FORCE
	$(call BACKEND_RUN,$*,flow/readback.tcl,$(IRQ_READBACK_DIR),$(IRQ_READBACK_INPUTS) $(READBACK_SETTINGS) READBACK_DIR='$(IRQ_READBACK_DIR)' READBACK_SESSION=$*)
	@touch $@

$(ECO_IRQ_READBACK_DIR)/%.done: FORCE
	$(call BACKEND_RUN,$*,flow/readback.tcl,$(ECO_IRQ_READBACK_DIR),$(ECO_IRQ_READBACK_INPUTS) $(READBACK_SETTINGS) READBACK_DIR='$(ECO_IRQ_READBACK_DIR)' READBACK_SESSION=$*)
	@touch $@

$(foreach folder,$(IRQ_READBACK_DIR) $(ECO_IRQ_READBACK_DIR),\
    $(eval $(folder)/pins_def.done: $(folder)/pins_abstract.done $(folder)/pins_netlist.done)\
    $(foreach corner,slow typ fast,$(eval $(folder)/liberty_$(corner).done: $(folder)/netlist_$(corner).done)))

irq-handoff-readback:
	$(call READBACK_RUN,$(IRQ_READBACK_DIR),error interrupt,$(IRQ_READBACK_FILES))

eco-irq-handoff-readback:
	$(call READBACK_RUN,$(ECO_IRQ_READBACK_DIR),late error interrupt,$(ECO_IRQ_READBACK_FILES))

.PHONY: irq-handoff-readback eco-irq-handoff-readback

# =============================================================================
# Own checks of the changed revisions
# =============================================================================

IRQ_CHECKS_DIR := $(IRQ_DIR)/checks

# Each changed revision against the signed-off revision on the same
# floorplan: the placed cells the same instances in the same places, the
# power grid's layers and Metal4 to Via4 the same, and the layers that
# differ listed. Then the nets whose wiring differs, none of them in the
# write group that the late revision routed to its moved pins.
IRQ_MASK_DIFF_SAME := $(MASK_DIFF_SAME) Via3 Metal4 Via4 Metal5
IRQ_NET_GROUPS     := --group write='wr_axi_*' --group-max write=0

irq-mask-diff: gds eco-gds irq-gds eco-irq-gds
	@mkdir -p $(IRQ_CHECKS_DIR)
	$(KLAYOUT_PYTHON) scripts/mask_diff.py $(FINAL_GDS) $(IRQ_GDS) --names $(PLATFORM)/sg13g2.map \
	    --same $(IRQ_MASK_DIFF_SAME) --output $(IRQ_CHECKS_DIR)/mask_diff_base.txt
	$(KLAYOUT_PYTHON) scripts/mask_diff.py $(ECO_GDS) $(ECO_IRQ_GDS) --names $(PLATFORM)/sg13g2.map \
	    --same $(IRQ_MASK_DIFF_SAME) --output $(IRQ_CHECKS_DIR)/mask_diff_late.txt
	python3 scripts/net_route_diff.py $(FINAL_DEF) $(IRQ_DEF) $(IRQ_NET_GROUPS) \
	    --output $(IRQ_CHECKS_DIR)/net_diff_base.txt
	python3 scripts/net_route_diff.py $(ECO_DEF) $(ECO_IRQ_DEF) $(IRQ_NET_GROUPS) \
	    --output $(IRQ_CHECKS_DIR)/net_diff_late.txt

# No instance added, removed, resized or moved by either ECO
irq-eco-count: eco-irq
	python3 scripts/eco_count.py $(IRQ_ECO_DIR)/eco.rpt
	python3 scripts/eco_count.py $(ECO_IRQ_DIR)/eco.rpt

irq-scan-flush: irq eco-irq
	@mkdir -p $(IRQ_CHECKS_DIR)
	python3 tools/scan_flush.py --simulator '$(SIM)' --netlist $(IRQ_NETLIST) --top $(TOP) \
	    --liberty $(CELL_LIB_SLOW) --macro-models $(SRAM_MODELS) --chains $(SCAN_CHAINS) \
	    --out $(IRQ_CHECKS_DIR)/scan_flush_base
	python3 tools/scan_flush.py --simulator '$(SIM)' --netlist $(ECO_IRQ_NETLIST) --top $(TOP) \
	    --liberty $(CELL_LIB_SLOW) --macro-models $(SRAM_MODELS) --chains $(SCAN_CHAINS) \
	    --out $(IRQ_CHECKS_DIR)/scan_flush_late

.PHONY: irq-mask-diff irq-eco-count irq-scan-flush

# =============================================================================
# Scope of the change
# =============================================================================

# The base netlist against the patched RTL's synthesis, which
# irq-equiv proves equal to the patched RTL, with registers paired by name:
# exactly the interrupt level and VERSION's read-data bit 0 must differ
IRQ_SCOPE_REGISTERS := u_csr.interrupt_level u_csr.read_data[0]

irq-equiv-scope: finish irq-synth $(IRQ_EQUIV_REF_DIR)/ref.v
	$(call EQUIV_SCOPE_RUN,$(realpath $(BUILD))/irq/equiv/scope,$(abspath $(FINAL_NETLIST)),$(abspath $(IRQ_SYNTH_NETLIST)),$(abspath $(IRQ_EQUIV_REF_DIR)/ref.v.boxes),$(IRQ_SCOPE_REGISTERS),$(IRQ_EQUIV_DIR)/scope.txt)
	@cat $(IRQ_EQUIV_DIR)/scope.txt

.PHONY: irq-equiv-scope

# =============================================================================
# More own checks
# =============================================================================

# $(1): check name, $(2): routed database, $(3): its SPEF, $(4): functional SDC
define IRQ_LAYOUT_CHECKS
$(1)-clock-report:
	@mkdir -p $$(IRQ_CHECKS_DIR)
	@$$(BACKEND_ENV) SDC_FUNC='$(4)' LAYOUT_ODB='$(2)' LAYOUT_SPEF='$(3)' \
	    $$(PNR) scripts/clock_tree_report.tcl > $$(IRQ_CHECKS_DIR)/$(1)_clock_tree.log 2>&1; \
	    status=$$$$?; grep -v -e '^read ' -e '^\[INFO' $$(IRQ_CHECKS_DIR)/$(1)_clock_tree.log; exit $$$$status

$(1)-utilization:
	@mkdir -p $$(IRQ_CHECKS_DIR)
	@LAYOUT_ODB='$(2)' $$(PNR) scripts/utilization.tcl > $$(IRQ_CHECKS_DIR)/$(1)_utilization.log 2>&1; \
	    status=$$$$?; grep -e '^Standard' -e '^Macros' -e '^Core' -e '^FIGURE' $$(IRQ_CHECKS_DIR)/$(1)_utilization.log; exit $$$$status

$(1)-spare-check:
	@mkdir -p $$(IRQ_CHECKS_DIR)
	@SPARE_CHECK_ODB='$(2)' $$(PNR) flow/spare_check.tcl > $$(IRQ_CHECKS_DIR)/$(1)_spare_check.log 2>&1; \
	    status=$$$$?; grep -e '^PASS' -e '^FAIL' $$(IRQ_CHECKS_DIR)/$(1)_spare_check.log; exit $$$$status

.PHONY: $(1)-clock-report $(1)-utilization $(1)-spare-check
endef

$(eval $(call IRQ_LAYOUT_CHECKS,irq,$(IRQ_ODB),$(IRQ_SPEF),$(SDC_FUNC)))
$(eval $(call IRQ_LAYOUT_CHECKS,eco-irq,$(ECO_IRQ_ODB),$(ECO_IRQ_SPEF),$(SDC_ECO_FUNC)))

# Four-state start of the patched RTL
irq-xcheck: irq-src
	@mkdir -p $(IRQ_CHECKS_DIR)
	python3 tools/xcheck.py --simulator '$(SIM)' --design $(IRQ_DESIGN) \
	    --models $(CELL_MODELS) $(SRAM_MODELS) --out $(IRQ_CHECKS_DIR)/xcheck

# Gap between the flow's extraction and sign-off's over the AXI input
# endpoints of the late revision with the error interrupt
ECO_IRQ_GAP_DIR := $(IRQ_DIR)/late_gap

eco-irq-gap: eco-irq
	$(call BACKEND_RUN,eco_gap,flow/eco_gap.tcl,$(ECO_IRQ_GAP_DIR),GAP_DIR='$(ECO_IRQ_GAP_DIR)' \
	    GAP_ODB='$(ECO_IRQ_ODB)' GAP_SDC='$(SDC_ECO_FUNC)' GAP_CUTS=lef \
	    GAP_SIGNOFF_SPEF='$(BUILD)/signoff/$(ECO_IRQ_TOP)/parasitics/slow_1p08V_125C.spef')
	@cat $(ECO_IRQ_GAP_DIR)/gap.rpt

irq-backend-checks: irq eco-irq
	@$(MAKE) --no-print-directory irq-clock-report irq-utilization irq-spare-check \
	    eco-irq-clock-report eco-irq-utilization eco-irq-spare-check \
	    irq-scan-flush irq-eco-count irq-mask-diff irq-xcheck irq-equiv irq-equiv-scope

.PHONY: irq-xcheck eco-irq-gap irq-backend-checks

# =============================================================================
# Sign-off of the changed revisions
# =============================================================================

IRQ_SIGNOFF_CONFIG     := signoff/$(IRQ_TOP).toml
ECO_IRQ_SIGNOFF_CONFIG := signoff/$(ECO_IRQ_TOP).toml

signoff-irq-run:
	signoff run $(IRQ_SIGNOFF_CONFIG) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(BUILD)/signoff/$(IRQ_TOP)

signoff-eco-irq-run:
	signoff run $(ECO_IRQ_SIGNOFF_CONFIG) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(BUILD)/signoff/$(ECO_IRQ_TOP)

# The patched testbench on the patched RTL, for CI
irq-signoff-fast: irq-src
	signoff run $(IRQ_SIGNOFF_CONFIG) --only $(SIGNOFF_FAST_CHECKS) --out $(BUILD)/signoff/irq_fast

.PHONY: signoff-irq-run signoff-eco-irq-run irq-signoff-fast

# =============================================================================
# Pictures
# =============================================================================

IRQ_SPARE_PICTURE := doc/images/$(IRQ_TOP)_spares.png

irq-spare-picture: irq
	@mkdir -p $(dir $(IRQ_SPARE_PICTURE))
	python3 scripts/spare_picture.py --def $(IRQ_DEF) --lef $(SRAM_LEFS) --used $(IRQ_ECO_DIR)/disturbed.txt \
	    --output $(IRQ_SPARE_PICTURE) --note 'Generated by scripts/spare_picture.py from $(IRQ_DEF)'

.PHONY: irq-spare-picture
