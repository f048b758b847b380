# ============================================================================
# spare_checks.mk    Own checks on the spare cell clusters
# ============================================================================

# The checks build no layout. They read the final DEF and chain list of each
# level of release 2.1, and a missing file fails the check.
SPARE_ROOT         ?= $(BUILD)/grade_1100_spare
SPARE_SLICE_DIR    ?= $(SPARE_ROOT)/psb_slice
SPARE_TOP_DIR      ?= $(SPARE_ROOT)/kiskadee_psb
SPARE_CHECK_DIR    ?= $(SPARE_ROOT)/checks
SPARE_SLICE_CONFIG := flow/psb_slice_1100_spare.cfg.tcl
SPARE_TOP_CONFIG   := flow/kiskadee_psb_1100_spare.cfg.tcl

CHECK_SPARES      = $(PYTHON) scripts/check_spares.py --platform $(PLATFORM_DIR)
SPARE_SLICE_WORDS = --settings $(SPARE_SLICE_CONFIG) --chains $(SPARE_SLICE_DIR)/chains.json
SPARE_TOP_WORDS   = --settings $(SPARE_TOP_CONFIG) --chains $(SPARE_TOP_DIR)/chains.json \
                    --block psb_slice=$(SPARE_SLICE_DIR)/psb_slice.lef

.PHONY: check-spares-slice-1100-spare check-spares-top-1100-spare check-spares-placed-slice-1100-spare check-spares-cases

# ----------------------------------------------------------------------------
# Clusters, wiring and reach of each level
# ----------------------------------------------------------------------------

check-spares-slice-1100-spare:
	$(call final_report,$(SPARE_CHECK_DIR)/psb_slice/spares.txt,$(CHECK_SPARES) $(SPARE_SLICE_WORDS) \
	    --def $(SPARE_SLICE_DIR)/final.def)

check-spares-top-1100-spare:
	$(call final_report,$(SPARE_CHECK_DIR)/kiskadee_psb/spares.txt,$(CHECK_SPARES) $(SPARE_TOP_WORDS) \
	    --def $(SPARE_TOP_DIR)/final.def)

# The placed slice, for the landing checks
check-spares-placed-slice-1100-spare:
	$(call final_report,$(SPARE_CHECK_DIR)/psb_slice/spares_placed.txt,$(CHECK_SPARES) $(SPARE_SLICE_WORDS) \
	    --def $(SPARE_SLICE_DIR)/9_dplace.def)

# ----------------------------------------------------------------------------
# Faulty cases
# ----------------------------------------------------------------------------

# Each case edits a copy of the slice's final DEF with its sed or awk
# script, named after the file, and must fail on the line of its expect
# file. The slice's own layout must pass.
SPARE_CASE_DIR = $(SPARE_CHECK_DIR)/spare_cases
SPARE_CASES    = $(patsubst tests/cases/%/expect,%,$(sort $(wildcard tests/cases/spares_*/expect)))

spare-case-%:
	@rm -rf $(SPARE_CASE_DIR)/$* && mkdir -p $(SPARE_CASE_DIR)/$*
	@edit=$$(ls tests/cases/$*/final.def.sed tests/cases/$*/final.def.awk 2>/dev/null); \
	if [ -z "$$edit" ]; then echo "$*: no final.def.sed or final.def.awk"; exit 1; fi; \
	$${edit##*.} -f $$edit $(SPARE_SLICE_DIR)/final.def > $(SPARE_CASE_DIR)/$*/final.def || exit 1; \
	if cmp -s $(SPARE_SLICE_DIR)/final.def $(SPARE_CASE_DIR)/$*/final.def; then \
	    echo "$*: $$edit changes nothing"; exit 1; fi
	$(CHECK_SPARES) $(SPARE_SLICE_WORDS) --def $(SPARE_CASE_DIR)/$*/final.def

check-spares-cases: CHECK_DIR = $(SPARE_CHECK_DIR)
check-spares-cases:
	@if [ -z "$(SPARE_CASES)" ]; then echo "check-spares-cases: no case found"; exit 1; fi
	@mkdir -p $(SPARE_CASE_DIR)
	@log=$(SPARE_CASE_DIR)/spares_real_slice.log; \
	if $(CHECK_SPARES) $(SPARE_SLICE_WORDS) --def $(SPARE_SLICE_DIR)/final.def > $$log 2>&1 \
	    && grep -q '^spares: PASS' $$log; then echo "spares_real_slice: passes as it must"; \
	else tail -n 20 $$log; echo "spares_real_slice: failed, where it must pass"; exit 1; fi
	$(foreach case,$(SPARE_CASES),$(call expect_failure,$(case),spare-case-$(case))$(newline))

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# Each level's layout picture with its clusters marked, the slack rule's
# apart, as the run records keep them
.PHONY: spare-pictures-1100-spare
spare-pictures-1100-spare:
	$(PYTHON) scripts/spare_overlay.py --picture $(SPARE_SLICE_DIR)/reports/final.png --def $(SPARE_SLICE_DIR)/final.def \
	    --out $(SPARE_ROOT)/reports/slice_spares.png
	$(PYTHON) scripts/spare_overlay.py --picture $(SPARE_TOP_DIR)/reports/final.png --def $(SPARE_TOP_DIR)/final.def \
	    --slack $$(awk '$$6 == "slack" {print $$2}' $(SPARE_ROOT)/kiskadee_psb_route/spares_slack_*.plan.tcl) \
	    --out $(SPARE_ROOT)/reports/top_spares.png
