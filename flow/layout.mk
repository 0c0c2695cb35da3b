# =============================================================================
# layout.mk  Floorplan and placement stages
# =============================================================================

FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR     := $(BUILD)/place
FLOORPLAN_ODB := $(FLOORPLAN_DIR)/$(TOP)_floorplan.odb
FLOORPLAN_DEF := $(FLOORPLAN_DIR)/$(TOP)_floorplan.def
PLACED_ODB    := $(PLACE_DIR)/$(TOP)_placed.odb
LAYOUT_IMAGE  := doc/images/$(TOP)_placed.png

# Open tools for the picture and the floorplan check
LAYOUT_VIEWER ?= openroad
PYTHON        ?= python3

LAYOUT_ENV = FLOORPLAN_DIR=$(FLOORPLAN_DIR) PLACE_DIR=$(PLACE_DIR)

# =============================================================================
# Floorplan
# =============================================================================

floorplan_FILES  = $(NETLIST) $(FLOW_CONFIG) flow/checks.tcl flow/floorplan.tcl flow/macros.tcl \
                   flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl $(LEF_FILES) $(SYNTH_LIB_FILES)
floorplan_VALUES = THREADS=$(THREADS) $(PNR_VERSION)

$(FLOORPLAN_ODB): $(NETLIST) $(BUILD)/floorplan.inputs
	@mkdir -p $(FLOORPLAN_DIR)
	@echo "Floorplan of $(TOP), log in $(FLOORPLAN_DIR)/floorplan.log"
	@$(LAYOUT_ENV) $(PNR) flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 \
	    || { rm -f $@; tail -30 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@cat $(FLOORPLAN_DIR)/floorplan.rpt

$(FLOORPLAN_DEF): $(FLOORPLAN_ODB)
	@test -f $@

floorplan: $(FLOORPLAN_ODB)

# =============================================================================
# Placement
# =============================================================================

place_FILES  = $(FLOORPLAN_ODB) $(SDC_LAYOUT) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_COMMON) $(FLOW_CONFIG) flow/checks.tcl flow/wire_rc.tcl \
               flow/place.tcl flow/scan_stitch.tcl flow/scan_enable.tcl flow/shift_check.tcl flow/tie_merge.tcl \
               $(call layout_libs,$(SRAM_LIBS_SLOW))
place_VALUES = THREADS=$(THREADS) $(PNR_VERSION)

$(PLACED_ODB): $(FLOORPLAN_ODB) $(BUILD)/place.inputs
	@mkdir -p $(PLACE_DIR)
	@echo "Placement of $(TOP), log in $(PLACE_DIR)/place.log"
	@$(LAYOUT_ENV) LAYOUT_LIB_DIR=$(LAYOUT_LIB_DIR) SDC_FUNC='$(SDC_LAYOUT)' $(PNR) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 \
	    || { rm -f $@; tail -30 $(PLACE_DIR)/place.log; exit 1; }
	@$(LAYOUT_ENV) LAYOUT_LIB_DIR=$(LAYOUT_LIB_DIR) $(PNR) flow/shift_check.tcl > $(PLACE_DIR)/shift_check.log 2>&1 \
	    || { rm -f $@; tail -30 $(PLACE_DIR)/shift_check.log; exit 1; }
	@cat $(PLACE_DIR)/place.rpt $(PLACE_DIR)/shift.rpt

$(PLACED_DEF) $(PLACED_NETLIST): $(PLACED_ODB)
	@test -f $@

place: $(PLACED_ODB)

.PHONY: floorplan place

# A trial global route measures the overflow that the floorplan leaves
route-trial: $(PLACED_ODB)
	$(LAYOUT_ENV) $(PNR) flow/route_trial.tcl > $(PLACE_DIR)/route_trial.log 2>&1 \
	    || { tail -20 $(PLACE_DIR)/route_trial.log; exit 1; }
	@grep -A9 'Final congestion report' $(PLACE_DIR)/route_trial.log
	@grep -e GRT-9010 -e GRT-9011 $(PLACE_DIR)/route_trial.log || true

.PHONY: route-trial

# The tie-net check of the placement stage, on the placed layout and on a
# bad copy of it
tie-check: $(PLACED_ODB)
	@$(LAYOUT_ENV) PLACED_ODB=$(PLACED_ODB) $(PNR) flow/tie_check.tcl > $(PLACE_DIR)/tie_check.log 2>&1; \
	    status=$$?; grep -e '^PASS' -e '^FAIL' $(PLACE_DIR)/tie_check.log; exit $$status

.PHONY: tie-check

# =============================================================================
# Picture and floorplan check
# =============================================================================

# The picture is committed, so it is made only on request
layout-image: $(PLACED_DEF)
	@mkdir -p $(dir $(LAYOUT_IMAGE))
	LEF_FILES='$(LEF_FILES)' PLACED_DEF=$(PLACED_DEF) LAYOUT_IMAGE=$(LAYOUT_IMAGE) QT_QPA_PLATFORM=offscreen \
	    $(LAYOUT_VIEWER) -no_init -exit flow/image.tcl > $(PLACE_DIR)/image.log 2>&1 \
	    || { tail -20 $(PLACE_DIR)/image.log; exit 1; }
	@test $$(stat -c %s $(LAYOUT_IMAGE)) -lt 307200 || { echo "$(LAYOUT_IMAGE) is 300 KB or more"; exit 1; }

FPCHECK_ARGS = $(addprefix --config ,$(FLOW_CONFIG)) --lef $(LEF_FILES)
FPCHECK      = $(PYTHON) scripts/check_floorplan.py $(FPCHECK_ARGS) \
               --floorplan-def $(FLOORPLAN_DEF) --placed-def $(PLACED_DEF)

fpcheck-selftest:
	@$(PYTHON) tests/cases/fpcheck_cases.py --check
	@$(PYTHON) scripts/check_floorplan.py $(FPCHECK_ARGS) --selftest $(sort $(wildcard tests/cases/fpcheck_*.def))

.PHONY: layout-image fpcheck-selftest
