# ============================================================================
# ir.mk    Bump feed points and the combined IR drop check
# ============================================================================

TOP_GRID_DIR    = $(BUILD)/kiskadee_psb
BUMP_SOURCES    = signoff/kiskadee_psb.bumps.toml
M7FEED_CONFIG   = signoff/psb_slice.m7feed.toml
M7FEED_OUT      = $(BUILD)/signoff/psb_slice-m7feed
M7FEED_REPORT   = $(M7FEED_OUT)/report.json
TOP_IR_REPORT   = $(BUILD)/signoff/kiskadee_psb/report.json
IR_CASE_DIR     = $(BUILD)/checks/ir_cases

BUMP_INPUTS     = --settings flow/kiskadee_psb.cfg.tcl --plan $(TOP_GRID_DIR)/plan.json
M7FEED_INPUTS   = --grid $(TOP_GRID_DIR)/5_grid.def --plan $(TOP_GRID_DIR)/plan.json --abstract $(SLICE_ABSTRACT)
IR_LIMITS       = --slice-limits signoff/psb_slice.limits.toml --top-limits signoff/kiskadee_psb.limits.toml

# 3% per rail at 1.25 times the power-virus power, as measured at the virus power
IR_COMBINED_LIMIT = 2.4

.PHONY: bump-sources bump-sources-check ir-feed-sources ir-feed-sources-check
.PHONY: ir-feed-slice ir-combined-grid ir-cases

# ----------------------------------------------------------------------------
# Top bump feed points
# ----------------------------------------------------------------------------

bump-sources: $(TOP_GRID_DIR)/1_floorplan.odb
	$(PYTHON) scripts/bump_sources.py $(BUMP_INPUTS) --out $(BUMP_SOURCES)

bump-sources-check: $(TOP_GRID_DIR)/5_grid.odb
	$(PYTHON) scripts/bump_sources.py $(BUMP_INPUTS) --check $(BUMP_SOURCES) --grid $(TOP_GRID_DIR)/5_grid.def

# ----------------------------------------------------------------------------
# Slice fed at the top's M7 vias
# ----------------------------------------------------------------------------

ir-feed-sources: $(TOP_GRID_DIR)/5_grid.odb $(SLICE_ABSTRACT)
	$(PYTHON) scripts/ir_combined.py sources $(M7FEED_INPUTS) --out $(M7FEED_CONFIG)

ir-feed-sources-check: $(TOP_GRID_DIR)/5_grid.odb $(SLICE_ABSTRACT)
	$(PYTHON) scripts/ir_combined.py sources $(M7FEED_INPUTS) --check $(M7FEED_CONFIG)

ir-feed-slice: views final-slice gds-slice views-slice
	signoff run $(M7FEED_CONFIG) --only power,ir -j $(THREADS) --out $(M7FEED_OUT)

# Reads the reports of the two runs and makes neither. It fails until the
# top has a sign-off report of its own.
ir-combined-grid:
	$(PYTHON) scripts/ir_combined.py sum --slice $(M7FEED_REPORT) --top $(TOP_IR_REPORT) \
	    $(IR_LIMITS) --limit $(IR_COMBINED_LIMIT) \
	    --slice-def $(BUILD)/psb_slice/final.def --slice-gds $(BUILD)/psb_slice/final.gds

# ----------------------------------------------------------------------------
# Faulty cases
# ----------------------------------------------------------------------------

# Each case must fail on the line that its expect file names.
IR_CASES = $(patsubst tests/cases/%/expect,%,$(sort $(wildcard tests/cases/ir_*/expect)))

# $(call ir_case,CASE)
define ir_case
	@mkdir -p $(IR_CASE_DIR)
	@if $(MAKE) --no-print-directory ir-case-$(1) > $(IR_CASE_DIR)/$(1).log 2>&1; then \
	    cat $(IR_CASE_DIR)/$(1).log; echo "$(1): the check passed a faulty input"; exit 1; \
	elif ! grep -qE -f tests/cases/$(1)/expect $(IR_CASE_DIR)/$(1).log; then \
	    tail -n 20 $(IR_CASE_DIR)/$(1).log; echo "$(1): failed, but not on the expected line"; exit 1; \
	else \
	    echo "$(1): failed as it must:"; grep -m 3 -E -f tests/cases/$(1)/expect $(IR_CASE_DIR)/$(1).log | sed 's/^/    /'; \
	fi

endef

ir-cases:
	@if [ -z "$(IR_CASES)" ]; then echo "ir-cases: no case found"; exit 1; fi
	$(foreach case,$(IR_CASES),$(call ir_case,$(case)))

ir-case-ir_bumps_off_die ir-case-ir_bumps_no_strap:
	$(PYTHON) scripts/bump_sources.py --settings flow/kiskadee_psb.cfg.tcl \
	    --settings tests/cases/$(patsubst ir-case-%,%,$@)/settings.tcl \
	    --plan tests/cases/$(patsubst ir-case-%,%,$@)/plan.json --out $(IR_CASE_DIR)/$(patsubst ir-case-%,%,$@).toml

ir-case-ir_bumps_off_grid:
	$(PYTHON) scripts/bump_sources.py --settings flow/kiskadee_psb.cfg.tcl \
	    --settings tests/cases/ir_bumps_off_grid/settings.tcl --plan tests/cases/ir_bumps_off_grid/plan.json \
	    --out $(IR_CASE_DIR)/ir_bumps_off_grid.toml --grid tests/cases/ir_bumps_off_grid/grid.def

ir-case-ir_bumps_stale:
	$(PYTHON) scripts/bump_sources.py --settings flow/kiskadee_psb.cfg.tcl --plan tests/cases/ir_bumps_stale/plan.json \
	    --check tests/cases/ir_bumps_stale/bumps.toml

# The stand-in DEF takes the place of both slice layout files.
ir-case-ir_combined_over ir-case-ir_combined_no_top ir-case-ir_combined_other_slice:
	$(PYTHON) scripts/ir_combined.py sum --slice tests/cases/$(patsubst ir-case-%,%,$@)/slice.json \
	    --top tests/cases/$(patsubst ir-case-%,%,$@)/top.json $(IR_LIMITS) --limit $(IR_COMBINED_LIMIT) \
	    --slice-def tests/cases/$(patsubst ir-case-%,%,$@)/slice.def \
	    --slice-gds tests/cases/$(patsubst ir-case-%,%,$@)/slice.def

ir-case-ir_feed_off_pin ir-case-ir_feed_slices_differ:
	$(PYTHON) scripts/ir_combined.py sources --grid tests/cases/$(patsubst ir-case-%,%,$@)/grid.def \
	    --plan tests/cases/$(patsubst ir-case-%,%,$@)/plan.json \
	    --abstract tests/cases/$(patsubst ir-case-%,%,$@)/abstract.lef --out $(IR_CASE_DIR)/$(patsubst ir-case-%,%,$@).toml

ir-case-ir_feed_stale:
	$(PYTHON) scripts/ir_combined.py sources --grid tests/cases/ir_feed_stale/grid.def \
	    --plan tests/cases/ir_feed_stale/plan.json --abstract tests/cases/ir_feed_stale/abstract.lef \
	    --check tests/cases/ir_feed_stale/feed.toml
