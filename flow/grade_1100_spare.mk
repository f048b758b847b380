# ============================================================================
# grade_1100_spare.mk    Release 2.1 clock checks before routing
# ============================================================================

# Both checks compare release 2.1's trees, as they stand before routing,
# with the releases that it must replace: the slice's earliest register
# with release 1.0's slice after its tree stage, and the top's timing views
# with release 1.1's. They run on the grade's names, under GRADE_VARIANT.
TREE_CHECK_DIR    = $(GRADE_ROOT)/checks/tree
TREE_LIMIT_PS     = 3
TREE_CORNERS      = SS TT
CHECK_TREE        = $(PYTHON) scripts/check_tree_insertion.py

# $(call tree_insertion,LEVEL,LEVEL FOLDER,BUILD ROOT,SDC,TABLE)
define tree_insertion
	@mkdir -p $(dir $(5))
	@[ -s $(2)/10_cts.odb ] || { echo "tree insertion: $(2)/10_cts.odb is missing"; exit 1; }
	LEVEL=$(1) LEVEL_DIR=$(2) BUILD_ROOT=$(3) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) \
	PYTHON=$(PYTHON) SDC_FILE=$(4) CHECK_STAGE=10_cts CHECK_CLOCK=clk CHECK_CORNERS="$(TREE_CORNERS)" REPORT=$(5) \
	$(PNR) -no_init -threads $(FLOW_THREADS) -exit scripts/tree_insertion.tcl > $(basename $(5)).log 2>&1 \
	    || { tail -n 20 $(basename $(5)).log; exit 1; }
endef

.PHONY: check-tree-slice-1100 check-tree-cases check-dropin-early-1100

# Release 1.0's slice is the reference, built here as the drop-in check
# builds it
check-tree-slice-1100: $(DROPIN_RELEASE_BUILD)
	$(call tree_insertion,psb_slice,$(SLICE_DIR),$(BUILD),$(SLICE_SDC),$(TREE_CHECK_DIR)/release_1_0.tsv)
	$(call tree_insertion,psb_slice_$(GRADE_NAME),$(GRADE_CHECK_SLICE_DIR),$(GRADE_ROOT),$(GRADE_SLICE_SDC),$(TREE_CHECK_DIR)/psb_slice.tsv)
	$(CHECK_TREE) --level $(TREE_CHECK_DIR)/psb_slice.tsv --reference $(TREE_CHECK_DIR)/release_1_0.tsv \
	    --corners $(TREE_CORNERS) --limit-ps $(TREE_LIMIT_PS)

# Each case edits a copy of the level's table with its sed script and must
# fail on the line of its expect file
TREE_CASES = $(patsubst tests/cases/%/expect,%,$(sort $(wildcard tests/cases/tree_*/expect)))

tree-case-%:
	@mkdir -p $(TREE_CHECK_DIR)/cases
	sed -f tests/cases/$*/psb_slice.tsv.sed $(TREE_CHECK_DIR)/psb_slice.tsv > $(TREE_CHECK_DIR)/cases/$*.tsv
	@if cmp -s $(TREE_CHECK_DIR)/psb_slice.tsv $(TREE_CHECK_DIR)/cases/$*.tsv; then echo "$*: the edit changes nothing"; exit 1; fi
	$(CHECK_TREE) --level $(TREE_CHECK_DIR)/cases/$*.tsv --reference $(TREE_CHECK_DIR)/release_1_0.tsv \
	    --corners $(TREE_CORNERS) --limit-ps $(TREE_LIMIT_PS)

check-tree-cases: FAULT_DIR = $(TREE_CHECK_DIR)/cases
check-tree-cases:
	@if [ -z "$(TREE_CASES)" ]; then echo "check-tree-cases: no case found"; exit 1; fi
	@for table in psb_slice release_1_0; do [ -s $(TREE_CHECK_DIR)/$$table.tsv ] || \
	    { echo "check-tree-cases: $(TREE_CHECK_DIR)/$$table.tsv is missing, run check-tree-slice-1100 first"; exit 1; }; done
	$(foreach case,$(TREE_CASES),$(call expect_failure,$(case),tree-case-$(case))$(newline))

# ----------------------------------------------------------------------------
# Top views before routing
# ----------------------------------------------------------------------------

# The top's timing views written from its clock tree stage, with placement
# parasitics, against release 1.1's views: clock insertion alone, since the
# abstract comes from the routed top
EARLY_VIEW_DIR = $(GRADE_TOP_ROUTE_DIR)/early

$(EARLY_VIEW_DIR)/kiskadee_psb_%.lib: $(GRADE_TOP_ROUTE_DIR)/10_cts_top.odb flow/views_early.tcl
	@mkdir -p $(@D)
	$(call grade_step,kiskadee_psb,$(GRADE_TOP_ROUTE_DIR),views_early_$*,flow/views_early.tcl,,$(GRADE_TOP_SDC),VIEW=$* EARLY_STAGE=10_cts_top)

check-dropin-early-1100: $(DROPIN_RELEASE_BUILD) $(foreach corner,$(VIEW_CORNERS),$(EARLY_VIEW_DIR)/kiskadee_psb_$(corner).lib)
	$(CHECK_DROPIN) $(DROPIN_WORDS) --insertion-only --grade $(EARLY_VIEW_DIR) --release $(DROPIN_RELEASE_DIR)
