# ============================================================================
# grade_1100_checks.mk    Own checks on the 1.1 GHz grade's layouts
# ============================================================================

# The checks build no layout of the grade. They read the layouts, views and
# sign-off reports that signoff-1100 leaves, and a missing file fails its
# check. The drop-in check builds release 1.1's views, its reference.
# Another pair of layouts can be named, such as release 1.1's for a trial.
GRADE_CHECK_DIR       ?= $(GRADE_ROOT)/checks
GRADE_CHECK_SLICE_DIR ?= $(GRADE_SLICE_DIR)
GRADE_CHECK_TOP_DIR   ?= $(GRADE_TOP_DIR)
GRADE_SLICE_CONFIG    := flow/psb_slice_$(GRADE_NAME).cfg.tcl
GRADE_TOP_CONFIG      := flow/kiskadee_psb_$(GRADE_NAME).cfg.tcl
GRADE_SLICE_SHIFT     := constraints/psb_slice.shift.sdc
GRADE_TOP_SHIFT       := constraints/kiskadee_psb.shift.sdc

# $(call grade_inputs,CHECK,FILES)
define grade_inputs
	@for file in $(2); do \
	    [ -s $$file ] || { echo "$(1): $$file is missing"; exit 1; }; done
endef

.PHONY: grade-own-checks scan-sim-slice-1100 scan-sim-top-1100 xcheck-slice-1100 xcheck-top-1100 \
        flat-timing-1100 check-final-slice-1100 check-final-top-1100 ir-combined-grid-1100 \
        bench-lanes4-1100 check-dropin-1100 check-dropin-cases

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

scan-sim-slice-1100:
	$(call scan_sim,psb_slice,$(GRADE_CHECK_DIR)/psb_slice/scan,$(GRADE_CHECK_SLICE_DIR)/final.v,$(GRADE_CHECK_SLICE_DIR)/chains.json,$(SCAN_SLICE_WORDS))

# The top's words name the slice's chains and the top's scan ports, and the
# registers kept off the chains are read from the grade's own settings.
scan-sim-top-1100: SCAN_SLICE_CHAINS = $(GRADE_CHECK_SLICE_DIR)/chains.json
scan-sim-top-1100: SCAN_TOP_CHAINS   = $(GRADE_CHECK_TOP_DIR)/chains.json
scan-sim-top-1100: SCAN_TOP_EXEMPT   = $(shell printf 'source %s\nputs $$scan_exempt_flops\n' $(GRADE_TOP_CONFIG) | tclsh)

scan-sim-top-1100:
	$(call scan_sim,kiskadee_psb,$(GRADE_CHECK_DIR)/kiskadee_psb/scan,$(GRADE_CHECK_TOP_DIR)/final.v,$(GRADE_CHECK_TOP_DIR)/chains.json,$(SCAN_TOP_WORDS),$(GRADE_CHECK_SLICE_DIR)/final.v)

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

# The release's slice check reads the synthesized netlist. The grade's reads
# the final one, as the top's does.
xcheck-slice-1100:
	$(call grade_inputs,psb_slice xcheck,$(GRADE_CHECK_SLICE_DIR)/final.v $(GRADE_SLICE_RTL))
	$(call xcheck_level,psb_slice,$(GRADE_CHECK_DIR)/psb_slice/xcheck,$(GRADE_SLICE_RTL),$(GRADE_CHECK_SLICE_DIR)/final.v)

xcheck-top-1100:
	$(call grade_inputs,kiskadee_psb xcheck,$(GRADE_CHECK_TOP_DIR)/final.v $(GRADE_CHECK_SLICE_DIR)/final.v $(GRADE_TOP_RTL))
	$(call xcheck_level,kiskadee_psb,$(GRADE_CHECK_DIR)/kiskadee_psb/xcheck,$(GRADE_TOP_RTL),$(GRADE_CHECK_TOP_DIR)/final.v,$(GRADE_CHECK_SLICE_DIR)/final.v)

# ----------------------------------------------------------------------------
# Flat timing of the top with the four slices
# ----------------------------------------------------------------------------

# The timing script reads the release's top settings, which the grade's
# change only in the power grid, a placement band and the hold repair.
GRADE_FLAT_SDC_func  := $(GRADE_TOP_SDC)
GRADE_FLAT_SDC_shift := $(GRADE_TOP_SHIFT)

flat-timing-1100-%: FLAT_TOP_NETLIST   = $(GRADE_CHECK_TOP_DIR)/final.v
flat-timing-1100-%: FLAT_TOP_SPEF      = $(GRADE_CHECK_TOP_DIR)/final.spef
flat-timing-1100-%: FLAT_SLICE_NETLIST = $(GRADE_CHECK_SLICE_DIR)/final.v
flat-timing-1100-%: FLAT_SLICE_SPEF    = $(GRADE_CHECK_SLICE_DIR)/final.spef

flat-timing-1100-%:
	$(call flat_run,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(GRADE_FLAT_SDC_$(word 1,$(subst -, ,$*))),$(GRADE_CHECK_DIR)/kiskadee_psb/flat/$*)

flat-timing-1100: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-1100-$(mode)-$(corner)))

# ----------------------------------------------------------------------------
# Final layout against size, threshold and clock targets
# ----------------------------------------------------------------------------

# Reports go to the grade's check folder, each kept as .failed when missed
GRADE_FINAL_SLICE = $(GRADE_CHECK_DIR)/psb_slice/final
GRADE_FINAL_TOP   = $(GRADE_CHECK_DIR)/kiskadee_psb/final

GRADE_SLICE_REPORTS = $(addprefix $(GRADE_FINAL_SLICE)/final_own_,utilization.txt vt.txt clock.txt clock_slew.txt)
GRADE_TOP_REPORTS   = $(addprefix $(GRADE_FINAL_TOP)/final_own_,channels.txt instances.txt vt.txt clock.txt clock_slew.txt)

check-final-slice-1100: $(GRADE_SLICE_REPORTS)
check-final-top-1100:   $(GRADE_TOP_REPORTS)

$(GRADE_FINAL_SLICE)/final_own_utilization.txt: FORCE
	$(call final_report,$@,$(CHECK_FINAL) utilization --settings $(GRADE_SLICE_CONFIG) --platform $(PLATFORM_DIR) \
	    --def $(GRADE_CHECK_SLICE_DIR)/final.def --synth $(GRADE_CHECK_SLICE_DIR)/synth.v)

$(GRADE_FINAL_SLICE)/final_own_vt.txt: FORCE
	$(call final_report,$@,$(CHECK_FINAL) vt --settings $(GRADE_SLICE_CONFIG) --platform $(PLATFORM_DIR) \
	    --netlist $(GRADE_CHECK_SLICE_DIR)/final.v)

$(GRADE_FINAL_SLICE)/final_own_clock_slew.txt: FORCE
	$(call final_report,$@,$(CHECK_FINAL) clock-slew --settings $(GRADE_SLICE_CONFIG) \
	    --sdc $(GRADE_SLICE_SDC) --sdc $(GRADE_SLICE_SHIFT))

$(GRADE_FINAL_SLICE)/final_own_clock.txt: FORCE
	$(call clock_report,psb_slice_$(GRADE_NAME),final,$(GRADE_SLICE_SDC),$@,,$(GRADE_CHECK_SLICE_DIR))

$(GRADE_FINAL_TOP)/final_own_channels.txt: FORCE
	$(call final_report,$@,$(CHECK_FINAL) channels --settings $(GRADE_TOP_CONFIG) --platform $(PLATFORM_DIR) \
	    --def $(GRADE_CHECK_TOP_DIR)/final.def --block psb_slice=$(GRADE_CHECK_SLICE_DIR)/final.def)

$(GRADE_FINAL_TOP)/final_own_instances.txt: FORCE
	$(call final_report,$@,$(CHECK_FINAL) instances --settings $(GRADE_TOP_CONFIG) --platform $(PLATFORM_DIR) \
	    --def $(GRADE_CHECK_TOP_DIR)/final.def --block psb_slice=$(GRADE_CHECK_SLICE_DIR)/final.def)

$(GRADE_FINAL_TOP)/final_own_vt.txt: FORCE
	$(call final_report,$@,$(CHECK_FINAL) vt --settings $(GRADE_TOP_CONFIG) --platform $(PLATFORM_DIR) \
	    --netlist $(GRADE_CHECK_TOP_DIR)/final.v --block psb_slice=$(GRADE_CHECK_SLICE_DIR)/final.v)

$(GRADE_FINAL_TOP)/final_own_clock_slew.txt: FORCE
	$(call final_report,$@,$(CHECK_FINAL) clock-slew --settings $(GRADE_TOP_CONFIG) \
	    --sdc $(GRADE_TOP_SDC) --sdc $(GRADE_TOP_SHIFT))

# The report reads the slice's views under BUILD_ROOT, which the recipe
# takes from BUILD, so BUILD is the folder that holds the slice's here.
$(GRADE_FINAL_TOP)/final_own_clock.txt: BUILD = $(patsubst %/,%,$(dir $(GRADE_CHECK_SLICE_DIR)))
$(GRADE_FINAL_TOP)/final_own_clock.txt: FORCE
	$(call clock_report,kiskadee_psb_$(GRADE_NAME),final,$(GRADE_TOP_SDC),$@,,$(GRADE_CHECK_TOP_DIR))

# ----------------------------------------------------------------------------
# Slice and top drop together
# ----------------------------------------------------------------------------

# The grade's top keeps release 1.0's bumps and its M7 straps over the
# slices, so both feed lists are checked against the grade's own grid. The
# slice is fed at the grade top's M7 vias in a run of its own, whose drop
# the sum adds to the top's.
GRADE_M7FEED_CONFIG = signoff/psb_slice_$(GRADE_NAME).m7feed.toml
GRADE_M7FEED_OUT    = $(GRADE_SIGNOFF)/psb_slice_$(GRADE_NAME)-m7feed
GRADE_M7FEED_INPUTS = --grid $(GRADE_TOP_ROUTE_DIR)/5_grid.def --plan $(GRADE_TOP_ROUTE_DIR)/plan.json \
                      --abstract $(GRADE_SLICE_DIR)/psb_slice.lef
GRADE_M7FEED_NAMES  = --config signoff/psb_slice_$(GRADE_NAME).toml --name psb_slice_$(GRADE_NAME)-m7feed \
                      --target ir-feed-sources-1100$(subst _,-,$(GRADE_SUFFIX))
GRADE_TOP_IR_REPORT = $(GRADE_SIGNOFF)/kiskadee_psb_$(GRADE_NAME)/report.json
GRADE_BUMP_INPUTS   = --settings $(GRADE_TOP_CONFIG) --plan $(GRADE_TOP_ROUTE_DIR)/plan.json

.PHONY: bump-sources-check-1100 ir-feed-sources-1100 ir-feed-sources-check-1100 ir-feed-slice-1100

bump-sources-check-1100:
	$(PYTHON) scripts/bump_sources.py $(GRADE_BUMP_INPUTS) --check $(BUMP_SOURCES) --grid $(GRADE_TOP_ROUTE_DIR)/5_grid.def

ir-feed-sources-1100:
	$(PYTHON) scripts/ir_combined.py sources $(GRADE_M7FEED_INPUTS) $(GRADE_M7FEED_NAMES) --out $(GRADE_M7FEED_CONFIG)

ir-feed-sources-check-1100:
	$(PYTHON) scripts/ir_combined.py sources $(GRADE_M7FEED_INPUTS) $(GRADE_M7FEED_NAMES) --check $(GRADE_M7FEED_CONFIG)

ir-feed-slice-1100:
	signoff run $(GRADE_M7FEED_CONFIG) --only power,ir -j $(THREADS) --out $(GRADE_M7FEED_OUT)

ir-combined-grid-1100:
	$(PYTHON) scripts/ir_combined.py sum --slice $(GRADE_M7FEED_OUT)/report.json --top $(GRADE_TOP_IR_REPORT) \
	    --top-name kiskadee_psb_$(GRADE_NAME) --slice-name psb_slice_$(GRADE_NAME)-m7feed \
	    --slice-limits signoff/psb_slice_1100.limits.toml --top-limits signoff/kiskadee_psb_1100.limits.toml \
	    --limit $(IR_COMBINED_LIMIT) --slice-def $(GRADE_CHECK_SLICE_DIR)/final.def \
	    --slice-gds $(GRADE_CHECK_SLICE_DIR)/final.gds \
	    --slice-def-key build/grade_$(GRADE_NAME)/psb_slice/final.def --slice-gds-key build/grade_$(GRADE_NAME)/psb_slice/final.gds

# ----------------------------------------------------------------------------
# Four lanes at the grade's period
# ----------------------------------------------------------------------------

# The top-level runs of the grade's bench on copies of its top and slice
# whose LANES default is 4. As for release 1.1, the spacing bench is not run,
# since the update pipeline is release 1.0's.
GRADE_LANES4_BUILD   = $(GRADE_ROOT)/bench-lanes4
GRADE_LANES4_SOURCES = $(GRADE_SRC)/rtl/top/kiskadee_psb.sv $(GRADE_SRC)/rtl/slice/psb_slice.sv

$(GRADE_LANES4_BUILD)/$(GRADE_SRC)/rtl/%.sv: $(GRADE_SRC)/rtl/%.sv
	@mkdir -p $(@D)
	@sed 's/^\( *parameter int LANES *= *\)8\>/\14/' $< > $@
	@if [ "$$(diff $< $@ | grep -c '^>')" != 1 ]; then echo "$<: no single LANES default of 8"; rm -f $@; exit 1; fi

bench-lanes4-1100: grade-sources $(GRADE_ROOT)/bench/runs.txt
	$(MAKE) --no-print-directory bench-lanes4 BENCH_DESIGN=$(GRADE_DESIGN) BENCH_PERIOD=$(GRADE_PERIOD) \
	    LANES4_BUILD=$(GRADE_LANES4_BUILD) LANES4_SOURCES="$(GRADE_LANES4_SOURCES)" \
	    LANES4_RUNS=$(GRADE_ROOT)/bench/runs.txt LANES4_SPACING=

# ----------------------------------------------------------------------------
# Drop-in for the die
# ----------------------------------------------------------------------------

# The grade's top must fit where release 1.1's stands: the same outline and
# pins, and the clock insertion of its timing views within DROPIN_LIMIT_PS.
CHECK_DROPIN       = $(PYTHON) scripts/check_dropin.py
DROPIN_RELEASE_DIR = $(ECO_TOP_DIR)
DROPIN_GRADE_DIR   = $(GRADE_CHECK_TOP_DIR)
DROPIN_LIMIT_PS    = 10
DROPIN_FILES       = kiskadee_psb.lef $(foreach corner,$(VIEW_CORNERS),kiskadee_psb_$(corner).lib)
DROPIN_WORDS       = --design kiskadee_psb --corners $(VIEW_CORNERS) --clocks clk noc_clk --limit-ps $(DROPIN_LIMIT_PS)

# Release 1.1's abstract and views are the reference, so make builds them
# here when they are its own, as make signoff does, however long it takes.
# The slice's views come first, in a make of their own, because the
# release top's synthesis reads the slice as a library cell only where its
# view exists when make starts. Built in one make from an empty folder, the
# top was synthesized around a black box and release 1.1's ECO stopped on
# its scan chain.
DROPIN_RELEASE_BUILD = $(if $(filter $(ECO_TOP_DIR),$(DROPIN_RELEASE_DIR)),dropin-release-views)

.PHONY: dropin-release-views
dropin-release-views:
	$(MAKE) --no-print-directory views views-slice
	$(MAKE) --no-print-directory views-eco

check-dropin-1100: $(DROPIN_RELEASE_BUILD)
	$(CHECK_DROPIN) $(DROPIN_WORDS) --grade $(DROPIN_GRADE_DIR) --release $(DROPIN_RELEASE_DIR)

# Each case edits copies of release 1.1's files with its sed or awk scripts,
# named after the file they edit, and removes the files that its absent list
# names. The failing cases must fail on the line of their expect file, and
# the release against itself and the case within the limit must pass.
DROPIN_CASE_DIR = $(GRADE_CHECK_DIR)/dropin_cases
DROPIN_PASSING  = dropin_within_limit
DROPIN_CASES    = $(filter-out $(DROPIN_PASSING),$(patsubst tests/cases/%/expect,%,$(sort $(wildcard tests/cases/dropin_*/expect))))

dropin-case-%:
	@rm -rf $(DROPIN_CASE_DIR)/$* && mkdir -p $(DROPIN_CASE_DIR)/$*
	@for file in $(DROPIN_FILES); do \
	    edit=$$(ls tests/cases/$*/$$file.sed tests/cases/$*/$$file.awk 2>/dev/null); \
	    if [ -z "$$edit" ]; then cp $(DROPIN_RELEASE_DIR)/$$file $(DROPIN_CASE_DIR)/$*/ || exit 1; continue; fi; \
	    $${edit##*.} -f $$edit $(DROPIN_RELEASE_DIR)/$$file > $(DROPIN_CASE_DIR)/$*/$$file || exit 1; \
	    if cmp -s $(DROPIN_RELEASE_DIR)/$$file $(DROPIN_CASE_DIR)/$*/$$file; then echo "$*: $$edit changes nothing"; exit 1; fi; \
	done
	@if [ -f tests/cases/$*/absent ]; then cd $(DROPIN_CASE_DIR)/$* && rm $$(cat $(CURDIR)/tests/cases/$*/absent); fi
	$(CHECK_DROPIN) $(DROPIN_WORDS) --grade $(DROPIN_CASE_DIR)/$* --release $(DROPIN_RELEASE_DIR)

# $(call dropin_passes,NAME,TARGET AND WORDS)
define dropin_passes
	@mkdir -p $(DROPIN_CASE_DIR)
	@if $(MAKE) --no-print-directory $(2) > $(DROPIN_CASE_DIR)/$(1).log 2>&1 \
	    && grep -q '^dropin: PASS' $(DROPIN_CASE_DIR)/$(1).log; then echo "$(1): passes as it must"; \
	else tail -n 20 $(DROPIN_CASE_DIR)/$(1).log; echo "$(1): failed, where it must pass"; exit 1; fi

endef

check-dropin-cases: CHECK_DIR = $(GRADE_CHECK_DIR)
check-dropin-cases: $(DROPIN_RELEASE_BUILD)
	@if [ -z "$(DROPIN_CASES)" ]; then echo "check-dropin-cases: no case found"; exit 1; fi
	$(call dropin_passes,dropin_release_itself,check-dropin-1100 DROPIN_GRADE_DIR=$(DROPIN_RELEASE_DIR))
	$(foreach case,$(DROPIN_PASSING),$(call dropin_passes,$(case),dropin-case-$(case)))
	$(foreach case,$(DROPIN_CASES),$(call expect_failure,$(case),dropin-case-$(case))$(newline))

# ----------------------------------------------------------------------------
# Fill allocation cases (release 2.0.1)
# ----------------------------------------------------------------------------

# Each case applies the patches that it lists to a copy of the grade's
# sources and runs its bench runs at eight lanes and, on copies of the top
# and slice whose LANES default is 4, at four. At each lane count the bench
# must fail on every line of the case's expect file. The case of the
# release before the mend takes the bench patch alone.
ALLOC_CASES      = $(patsubst tests/cases/%/expect,%,$(sort $(wildcard tests/cases/alloc_*/expect)))
ALLOC_CASE_DIR   = $(GRADE_CHECK_DIR)/alloc_cases
ALLOC_CASE_RTL   = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(GRADE_DESIGN)'))['files']))")
ALLOC_CASE_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(GRADE_DESIGN)'))['bench']['files']))")
ALLOC_LANES4     = rtl/top/kiskadee_psb.sv rtl/slice/psb_slice.sv

.PHONY: check-alloc-cases
check-alloc-cases: $(GRADE_BASE_SRC)/done
	@if [ -z "$(ALLOC_CASES)" ]; then echo "check-alloc-cases: no case found"; exit 1; fi
	@status=0; \
	for case in $(ALLOC_CASES); do \
	    build=$(ALLOC_CASE_DIR)/$$case; src=$$build/src; \
	    rm -rf $$build && mkdir -p $$src && cp -r $(GRADE_BASE_SRC)/rtl $(GRADE_BASE_SRC)/tb $$src/ || { status=1; continue; }; \
	    for patch in $$(cat tests/cases/$$case/patches); do \
	        patch -s -p1 -d $$src < $$patch || { echo "$$case: $$patch does not apply"; status=1; continue 2; }; \
	    done; \
	    rtl8="$(patsubst $(GRADE_SRC)/%,$$src/%,$(ALLOC_CASE_RTL))"; rtl4="$$rtl8"; \
	    for file in $(ALLOC_LANES4); do \
	        mkdir -p $$(dirname $$build/lanes4/$$file); \
	        sed 's/^\( *parameter int LANES *= *\)8\>/\14/' $$src/$$file > $$build/lanes4/$$file; \
	        if [ "$$(diff $$src/$$file $$build/lanes4/$$file | grep -c '^>')" != 1 ]; then \
	            echo "$$case: $$file has no single LANES default of 8"; status=1; continue 2; fi; \
	        rtl4=$$(echo "$$rtl4" | sed "s#$$src/$$file#$$build/lanes4/$$file#"); \
	    done; \
	    files="$(patsubst $(GRADE_SRC)/%,$$src/%,$(ALLOC_CASE_FILES))"; \
	    for lanes in 8 4; do \
	        if [ $$lanes = 8 ]; then rtl="$$rtl8"; probe=""; more=""; \
	        else rtl="$$rtl4"; probe="$$src/tb/lanes4/psb_lanes_probe.sv"; more="+lanes=4"; fi; \
	        log=$$build/lanes$$lanes.log; \
	        if $(MAKE) --no-print-directory bench BENCH_BUILD=$$build/bench$$lanes BENCH_RUNS=tests/cases/$$case/runs.txt \
	             BENCH_RTL="$$rtl" BENCH_FILES="$$files $$probe" BENCH_PLUSARGS="$$more" BENCH_PERIOD=$(GRADE_PERIOD) \
	             > $$log 2>&1; then \
	            echo "$$case: the bench passed at $$lanes lanes"; status=1; continue; \
	        fi; \
	        missing=0; \
	        while IFS= read -r line; do \
	            [ -z "$$line" ] && continue; \
	            grep -qE -e "$$line" $$log || { echo "$$case: no line matching '$$line' at $$lanes lanes"; missing=1; }; \
	        done < tests/cases/$$case/expect; \
	        if [ $$missing = 1 ]; then tail -n 20 $$log; status=1; continue; fi; \
	        echo "$$case: failed as it must at $$lanes lanes:"; grep -E -f tests/cases/$$case/expect $$log | sed 's/^/    /'; \
	    done; \
	done; exit $$status

# ----------------------------------------------------------------------------
# All of them
# ----------------------------------------------------------------------------

# Every check runs, whatever the others give, and make fails if any does.
GRADE_OWN_CHECKS = scan-sim-slice-1100 scan-sim-top-1100 xcheck-slice-1100 xcheck-top-1100 flat-timing-1100 \
                   check-final-slice-1100 check-final-top-1100 bump-sources-check-1100 ir-feed-sources-check-1100 \
                   ir-combined-grid-1100 bench-lanes4-1100 check-dropin-1100 check-dropin-cases

# Release 2.1 adds the spare fabric's check on both layouts, the slice's
# tree against release 1.0's and the top's views before routing, with cases
GRADE_OWN_CHECKS += $(if $(filter spare,$(GRADE_VARIANT)),check-spares-slice-1100-spare check-spares-top-1100-spare \
                    check-spares-cases check-tree-slice-1100 check-tree-cases check-dropin-early-1100)

# Release 2.0.1 adds the bench on the release before the mend, which must
# fail on both cases of the fill allocation test at both lane counts
GRADE_OWN_CHECKS += $(if $(filter alloc,$(GRADE_VARIANT)),check-alloc-cases)

grade-own-checks:
	@failed=""; \
	for target in $(GRADE_OWN_CHECKS); do \
	    echo "=== grade $$target"; \
	    $(MAKE) --no-print-directory -k $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "grade own checks failed:$$failed"; exit 1; fi; \
	echo "grade own checks: all passed"
