# ============================================================================
# ir.mk    Bump feed points and the combined IR drop check
# ============================================================================

TOP_GRID_DIR    = $(BUILD)/kiskadee_psb
BUMP_SOURCES    = signoff/kiskadee_psb.bumps.toml
M7FEED_CONFIG   = signoff/psb_slice.m7feed.toml
M7FEED_OUT      = $(BUILD)/signoff/psb_slice-m7feed
M7FEED_REPORT   = $(M7FEED_OUT)/report.json
TOP_IR_REPORT   = $(BUILD)/signoff/kiskadee_psb/report.json
TOP_IR_NAME     = kiskadee_psb
IR_CASE_DIR     = $(BUILD)/checks/ir_cases

BUMP_INPUTS     = --settings flow/kiskadee_psb.cfg.tcl --plan $(TOP_GRID_DIR)/plan.json
M7FEED_INPUTS   = --grid $(TOP_GRID_DIR)/5_grid.def --plan $(TOP_GRID_DIR)/plan.json --abstract $(SLICE_ABSTRACT)
IR_LIMITS       = --slice-limits signoff/psb_slice.limits.toml --top-limits signoff/kiskadee_psb.limits.toml

# 3% per rail at 1.25 times the power-virus power, as measured at the virus power
IR_COMBINED_LIMIT = 2.4

.PHONY: bump-sources bump-sources-check ir-feed-sources ir-feed-sources-check
.PHONY: ir-feed-slice ir-combined-grid ir-cases
.PHONY: ir-maps-slice ir-maps-top repair-listing-slice repair-listing-slice-check repair-listing-top
.PHONY: repair-listing-cases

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
	$(PYTHON) scripts/ir_combined.py sum --slice $(M7FEED_REPORT) --top $(TOP_IR_REPORT) --top-name $(TOP_IR_NAME) \
	    $(IR_LIMITS) --limit $(IR_COMBINED_LIMIT) \
	    --slice-def $(BUILD)/psb_slice/final.def --slice-gds $(BUILD)/psb_slice/final.gds

# ----------------------------------------------------------------------------
# Maps and listings of an IR repair
# ----------------------------------------------------------------------------

TECH_LEF        = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
IR_MAP          = $(PYTHON) scripts/ir_map.py
REPAIR_LISTING  = $(PYTHON) scripts/repair_listing.py

# Sign-off folders of the power and ir checks before and after each repair.
# Both maps of a pair share one colour scale, in percent of the supply.
SLICE_IR_BEFORE ?= $(BUILD)/signoff/psb_slice-unrepaired
SLICE_IR_AFTER  ?= $(BUILD)/signoff/psb_slice
SLICE_IR_RUNS   ?= r17_slice_ir_before r17_slice_ir_after
SLICE_MAP_SCALE  = 1.0
SLICE_LISTING    = runs/r17_slice_repair_listing.txt

# The top's pair waits for the top's unrepaired build and its own run.
TOP_IR_BEFORE   ?= $(BUILD)/signoff/kiskadee_psb-unrepaired
TOP_IR_AFTER    ?= $(BUILD)/signoff/kiskadee_psb
TOP_IR_RUNS     ?= top_ir_before top_ir_after
TOP_MAP_SCALE    = 2.5
TOP_MAP_DIR     ?= $(BUILD)/kiskadee_psb/reports
TOP_LISTING     ?= $(BUILD)/kiskadee_psb/reports/repair_listing.txt
TOP_BEFORE_DEF  ?= $(BUILD)/kiskadee_psb_unrepaired/final.def

# $(call ir_maps,BEFORE,AFTER,RUNS,DEF BEFORE,DEF AFTER,MACRO LEFS,SCALE,LIMIT,OUT PREFIX)
define ir_maps
	@for net in VDD VSS; do \
	    for side in before after; do \
	        if [ $$side = before ]; then out=$(1); def=$(4); run=$(word 1,$(3)); \
	        else out=$(2); def=$(5); run=$(word 2,$(3)); fi; \
	        $(IR_MAP) $$out/ir/$$net.voltage.csv --def $$def $(foreach lef,$(6),--lef $(lef)) --net $$net \
	            --scale $(7) --limit $(8) --run $$run --out $(9)_$${side}_$$net.png || exit 1; \
	    done; \
	done
endef

ir-maps-slice:
	$(call ir_maps,$(SLICE_IR_BEFORE),$(SLICE_IR_AFTER),$(SLICE_IR_RUNS),$(UNREPAIRED_DIR)/final.def,$(SLICE_DIR)/final.def,$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef,$(SLICE_MAP_SCALE),0.4,runs/r17_slice_ir)

ir-maps-top:
	@mkdir -p $(TOP_MAP_DIR)
	$(call ir_maps,$(TOP_IR_BEFORE),$(TOP_IR_AFTER),$(TOP_IR_RUNS),$(TOP_BEFORE_DEF),$(TOP_DIR)/final.def,$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef,$(TOP_MAP_SCALE),2.0,$(TOP_MAP_DIR)/top_ir)

repair-listing-slice: $(UNREPAIRED_DIR)/final.def $(SLICE_DIR)/final.def
	$(REPAIR_LISTING) --before $(UNREPAIRED_DIR)/final.def --after $(SLICE_DIR)/final.def --lef $(TECH_LEF) \
	    --title "r17_slice_repair_listing.txt    Supply wiring and clock buffers, slice IR repair" --out $(SLICE_LISTING)

repair-listing-slice-check:
	$(REPAIR_LISTING) --before $(UNREPAIRED_DIR)/final.def --after $(SLICE_DIR)/final.def --lef $(TECH_LEF) \
	    --title "r17_slice_repair_listing.txt    Supply wiring and clock buffers, slice IR repair" --check $(SLICE_LISTING)

repair-listing-top:
	$(REPAIR_LISTING) --before $(TOP_BEFORE_DEF) --after $(TOP_DIR)/final.def --lef $(TECH_LEF) \
	    --title "Supply wiring and clock buffers, top IR repair" --out $(TOP_LISTING)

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

ir-cases: repair-listing-cases
	@if [ -z "$(IR_CASES)" ]; then echo "ir-cases: no case found"; exit 1; fi
	$(foreach case,$(IR_CASES),$(call ir_case,$(case)))

# Listings that must come out as committed: no change between a DEF and
# itself, and a known set of changes
LISTING_CASE_LEF = tests/cases/ir_listing_moves/tech.lef

repair-listing-cases:
	$(REPAIR_LISTING) --before tests/cases/ir_listing_moves/before.def --after tests/cases/ir_listing_moves/before.def \
	    --lef $(LISTING_CASE_LEF) --title ir_listing_identical --check tests/cases/ir_listing_identical/listing.txt
	$(REPAIR_LISTING) --before tests/cases/ir_listing_moves/before.def --after tests/cases/ir_listing_moves/after.def \
	    --lef $(LISTING_CASE_LEF) --title ir_listing_moves --check tests/cases/ir_listing_moves/listing.txt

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

ir-case-ir_listing_no_specialnets:
	$(REPAIR_LISTING) --before tests/cases/ir_listing_no_specialnets/before.def \
	    --after tests/cases/ir_listing_moves/after.def --lef $(LISTING_CASE_LEF)

ir-case-ir_listing_other_design:
	$(REPAIR_LISTING) --before tests/cases/ir_listing_moves/before.def \
	    --after tests/cases/ir_listing_other_design/after.def --lef $(LISTING_CASE_LEF)

ir-case-ir_listing_unknown_via:
	$(REPAIR_LISTING) --before tests/cases/ir_listing_unknown_via/before.def \
	    --after tests/cases/ir_listing_moves/after.def --lef $(LISTING_CASE_LEF)

ir-case-ir_listing_stale:
	$(REPAIR_LISTING) --before tests/cases/ir_listing_moves/before.def --after tests/cases/ir_listing_moves/after.def \
	    --lef $(LISTING_CASE_LEF) --title ir_listing_moves --check tests/cases/ir_listing_stale/listing.txt
