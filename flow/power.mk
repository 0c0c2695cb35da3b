# =============================================================================
# power.mk  Feed points and current density of every configuration
# =============================================================================

#   make feed-points        writes signoff/feeds/NAME.toml from each routed DEF
#   make feed-check         the committed feed points equal the routed DEFs'
#   make current-density    every configuration's grid currents at the fast
#                           corner against the technology LEF's DC limits

POWER_CONFIGS := $(TOP) $(ECO_TOP) $(IRQ_TOP) $(ECO_IRQ_TOP) $(GRADE_TOP) $(GRADE_ECO_TOP) $(COMPACT_TOP) \
                 $(LP_TOP) $(LP_ECO_TOP)
FEED_DIR      := $(BUILD)/feeds
CURRENT_DIR   := $(BUILD)/current
FAST_CORNER   := fast_1p32V_m40C
CURRENT_JOBS  ?= 4

# The routed DEF that a configuration signs off
config_def = $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["files"]["def"])' \
                 signoff/$(1).toml)

# $(1): configuration, $(2): output file
define FEED_RUN
@mkdir -p $(FEED_DIR)
@FEED_DEF='$(call config_def,$(1))' FEED_OUT='$(2)' FEED_NAME='$(1)' \
    $(PNR) flow/feed_points.tcl > $(FEED_DIR)/$(1).log 2>&1 || { tail -5 $(FEED_DIR)/$(1).log; exit 1; }
@tail -1 $(FEED_DIR)/$(1).log
endef

# =============================================================================
# Feed points
# =============================================================================

feed-points: $(addprefix feed-points-,$(POWER_CONFIGS))

feed-points-%:
	$(call FEED_RUN,$*,signoff/feeds/$*.toml)

feed-check: $(addprefix feed-check-,$(POWER_CONFIGS))

feed-check-%:
	$(call FEED_RUN,$*,$(FEED_DIR)/$*.toml)
	@cmp -s $(FEED_DIR)/$*.toml signoff/feeds/$*.toml \
	    || { echo "FAIL: signoff/feeds/$*.toml differs from the feed points of its routed DEF"; exit 1; }
	@echo "PASS: signoff/feeds/$*.toml equals the feed points of its routed DEF"

.PHONY: feed-points feed-check

# =============================================================================
# Current density
# =============================================================================

# Sign-off's power and IR checks again at the fast corner, whose currents are
# the largest, then every segment and via of the grid against its limit. The
# slow run of record must be there, since the check also shows that the fast
# corner draws more current than the slow one.
current-density:
	@$(MAKE) --no-print-directory -k -j$(CURRENT_JOBS) $(addprefix current-,$(POWER_CONFIGS))

current-%:
	@mkdir -p $(CURRENT_DIR)
	@test -f $(BUILD)/signoff/$*/report.json || { echo "FAIL: no sign-off run of $* in $(BUILD)/signoff/$*"; exit 1; }
	signoff run signoff/$*.toml --only power,ir -D power_corner=$(FAST_CORNER) --out $(BUILD)/signoff/$*_fast \
	    > $(CURRENT_DIR)/$*_fast.log 2>&1 || { tail -5 $(CURRENT_DIR)/$*_fast.log; exit 1; }
	@tail -1 $(CURRENT_DIR)/$*_fast.log
	@SHAPES_DEF='$(call config_def,$*)' SHAPES_OUT='$(CURRENT_DIR)/$*.shapes.tsv' \
	    $(PNR) flow/grid_shapes.tcl > $(CURRENT_DIR)/$*_shapes.log 2>&1 || { tail -5 $(CURRENT_DIR)/$*_shapes.log; exit 1; }
	python3 scripts/current_density.py --lef $(TECH_LEF) --shapes $(CURRENT_DIR)/$*.shapes.tsv \
	    --currents VDD=$(BUILD)/signoff/$*_fast/ir/VDD.current.csv VSS=$(BUILD)/signoff/$*_fast/ir/VSS.current.csv \
	    --report $(BUILD)/signoff/$*_fast/report.json --other $(BUILD)/signoff/$*/report.json \
	    --output $(CURRENT_DIR)/$*.rpt

.PHONY: current-density
