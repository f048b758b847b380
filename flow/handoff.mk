# ============================================================================
# handoff.mk    Hand-off views of both levels and their manifest
# ============================================================================

HANDOFF_RUN     ?= unrecorded
HANDOFF_RELEASE ?= 1.0

# Top build folder of each release, under the release's root. Release 1.1 is
# an ECO of the top alone, with the same file names and constraints in a
# folder of its own.
HANDOFF_TOP_1.0 := kiskadee_psb
HANDOFF_TOP_1.1 := kiskadee_psb_eco
HANDOFF_TOP_2.0 := kiskadee_psb
HANDOFF_TOP_2.1 := kiskadee_psb
HANDOFF_TOP_2.0.1 := kiskadee_psb

# Release 2.0 is the 1.1 GHz grade, with both levels built anew under a root
# of their own. Its settings, func constraints and sign-off reports carry the
# grade's suffix, and shift mode keeps the release constraints.
HANDOFF_ROOT_2.0   := $(BUILD)/grade_1100
HANDOFF_SUFFIX_2.0 := _1100

# Release 2.1 is release 2.0 laid out again with ECO spare cells. Its
# settings and sign-off reports carry a suffix of their own, and it keeps
# release 2.0's constraints. Its folder adds the files of its spare cells.
HANDOFF_ROOT_2.1       := $(BUILD)/grade_1100_spare
HANDOFF_SUFFIX_2.1     := _1100_spare
HANDOFF_SDC_SUFFIX_2.1 := _1100
HANDOFF_SPARES_2.1     := spare_map.tsv near_critical_ends.tsv

# Release 2.0.1 is release 2.0 with its fill allocation mended, laid out
# again. Its settings and sign-off reports carry a suffix of their own, and
# it keeps release 2.0's constraints.
HANDOFF_ROOT_2.0.1       := $(BUILD)/grade_1100_alloc
HANDOFF_SUFFIX_2.0.1     := _1100_alloc
HANDOFF_SDC_SUFFIX_2.0.1 := _1100

HANDOFF_TOP        := $(or $(HANDOFF_TOP_$(HANDOFF_RELEASE)),$(error no top folder is set for release $(HANDOFF_RELEASE)))
HANDOFF_ROOT       := $(or $(HANDOFF_ROOT_$(HANDOFF_RELEASE)),$(BUILD))
HANDOFF_SUFFIX     := $(HANDOFF_SUFFIX_$(HANDOFF_RELEASE))
HANDOFF_SDC_SUFFIX := $(or $(HANDOFF_SDC_SUFFIX_$(HANDOFF_RELEASE)),$(HANDOFF_SUFFIX))
HANDOFF_SPARES     := $(HANDOFF_SPARES_$(HANDOFF_RELEASE))
HANDOFF_SLICE_DIR  := $(HANDOFF_ROOT)/psb_slice
HANDOFF_TOP_DIR    := $(HANDOFF_ROOT)/$(HANDOFF_TOP)
HANDOFF_DIR        ?= $(BUILD)/handoff$(if $(filter-out 1.0,$(HANDOFF_RELEASE)),-$(HANDOFF_RELEASE))

SLICE_SIGNOFF_DIR := $(BUILD)/signoff/psb_slice$(HANDOFF_SUFFIX)
TOP_SIGNOFF_DIR   := $(BUILD)/signoff/$(HANDOFF_TOP)$(HANDOFF_SUFFIX)

HANDOFF_SLICE_VIEWS := $(HANDOFF_SLICE_DIR)/psb_slice.lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_SLICE_DIR)/psb_slice_$(corner).lib)

# The die's core clock runs at the release's period, as its top func
# constraints set it
HANDOFF_CORE_PERIOD = $(shell sed -n 's/^create_clock -name clk -period \([0-9.]*\) .*/\1/p' \
                          constraints/kiskadee_psb$(HANDOFF_SDC_SUFFIX).func.sdc)

HANDOFF_MODES    := func shift
READBACK_CORNERS := SS FF
HANDOFF_CASE_DIR := $(BUILD)/checks/handoff_cases

# ----------------------------------------------------------------------------
# Top abstract and timing views
# ----------------------------------------------------------------------------

# The die places the block from these, so they are written as the slice's
# are: one corner a session, from constraints without driving cells.
$(TOP_DIR)/views_%.stamp: $(TOP_DIR)/final.odb FORCE
	@$(STAMP) $@ $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(TOP_SDC) $(TOP_VIEWS) flow/views.tcl \
	    flow/corners.tcl $(FLOW_COMMON) -- PLATFORM_DIR=$(PLATFORM_DIR) VIEW=$*

$(TOP_DIR)/kiskadee_psb_%.lib: $(TOP_DIR)/views_%.stamp
	LEVEL=kiskadee_psb LEVEL_DIR=$(TOP_DIR) BUILD_ROOT=$(BUILD) FLOW_DIR=flow \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) PYTHON=$(PYTHON) SDC_FILE=$(TOP_SDC) VIEW=$* \
	$(PNR) -no_init -threads $(FLOW_THREADS) -exit flow/views.tcl \
	    > $(TOP_DIR)/logs/views_$*.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(TOP_DIR)/logs/views_$*.log; exit 1; }

$(TOP_DIR)/kiskadee_psb.lef: $(TOP_DIR)/views_abstract.stamp
	LEVEL=kiskadee_psb LEVEL_DIR=$(TOP_DIR) BUILD_ROOT=$(BUILD) FLOW_DIR=flow \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) PYTHON=$(PYTHON) SDC_FILE=$(TOP_SDC) VIEW=abstract \
	$(PNR) -no_init -threads $(FLOW_THREADS) -exit flow/views.tcl \
	    > $(TOP_DIR)/logs/views_abstract.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(TOP_DIR)/logs/views_abstract.log; exit 1; }

.PRECIOUS: $(TOP_DIR)/views_%.stamp $(TOP_DIR)/kiskadee_psb_%.lib

.PHONY: views-top
views-top: $(TOP_DIR)/kiskadee_psb.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_DIR)/kiskadee_psb_$(corner).lib)

# Release 1.0 builds both levels here, and release 1.1 the slice that it
# shares with 1.0. A later release takes the files of its own folders as they
# stand, and a missing one stops the hand-off.
ifeq ($(HANDOFF_SLICE_DIR),$(SLICE_DIR))
HANDOFF_SLICE_BUILD := final-slice gds-slice views-slice
endif
ifeq ($(HANDOFF_TOP_DIR),$(TOP_DIR))
HANDOFF_TOP_BUILD := final-top gds-top views-top
endif

# ----------------------------------------------------------------------------
# Sign-off record of each level
# ----------------------------------------------------------------------------

# The hand-off holds only a level whose sign-off passed on the very DEF that
# is handed off, and takes the parasitics that sign-off extracted from it.
$(HANDOFF_SLICE_DIR)/handoff/signoff.tsv: $(SLICE_SIGNOFF_DIR)/report.json $(HANDOFF_SLICE_DIR)/final.def scripts/handoff_signoff.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_signoff.py --report $< --def $(HANDOFF_SLICE_DIR)/final.def --out $@

$(HANDOFF_TOP_DIR)/handoff/signoff.tsv: $(TOP_SIGNOFF_DIR)/report.json $(HANDOFF_TOP_DIR)/final.def scripts/handoff_signoff.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_signoff.py --report $< --def $(HANDOFF_TOP_DIR)/final.def --out $@

# ----------------------------------------------------------------------------
# Sequential views for the hand-off's timing
# ----------------------------------------------------------------------------

# The kit's clock gates pass an edge only under a condition on ENA and SE,
# and the timer passes none while SE is held 1, which leaves the registers
# behind each gate untimed in shift. The timing sessions below read copies of
# the sequential views with that condition taken off the gates' clock arcs.
GATE_LIB_DIR  := $(BUILD)/views/sequential
GATE_LIB_KIT  := $(foreach vt,RVT LVT SLVT,$(foreach corner,$(VIEW_CORNERS),$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
GATE_LIBS     := $(patsubst $(KIT_LIB)/%,$(GATE_LIB_DIR)/%,$(GATE_LIB_KIT))

$(GATE_LIB_DIR)/%.lib: $(KIT_LIB)/%.lib
	@mkdir -p $(@D)
	@awk '/\{/ { kind = "" } /^ *timing_type :/ { kind = $$3 } \
	    !(kind ~ /^combinational/ && /when : "\(ENA\) \+ \(!ENA \* SE\)";/)' $< > $@.tmp
	@removed=$$(( $$(wc -l < $<) - $$(wc -l < $@.tmp) )); \
	if [ $$removed -eq 0 ]; then echo "$@: no clock gate condition found"; rm -f $@.tmp; exit 1; fi; \
	echo "$(@F): $$removed clock gate conditions taken off"
	@mv $@.tmp $@

# ----------------------------------------------------------------------------
# Constraints for the hand-off
# ----------------------------------------------------------------------------

# Each level's constraints for each mode and corner, read as sign-off reads
# them and written out with every port reference resolved to a number, so
# that nothing outside the file is sourced. A release's suffix names its
# settings, and its constraint suffix its func constraints.
# $(call handoff_sdc_rules,LEVEL,LEVEL_DIR,SIGNOFF_DIR,EXTRA_INPUTS)
define handoff_sdc_rules
$(2)/handoff/$(1).%.sdc: $(2)/final.def $(2)/handoff/signoff.tsv $(GATE_LIBS) flow/handoff_sdc.tcl \
        flow/common.tcl flow/corners.tcl $(4) constraints/$(1)$(HANDOFF_SDC_SUFFIX).func.sdc constraints/$(1).shift.sdc
	@mkdir -p $$(@D)
	@mode=$$(word 1,$$(subst ., ,$$*)); corner=$$(word 2,$$(subst ., ,$$*)); \
	echo "handoff sdc: $(1) $$$$mode $$$$corner"; \
	LEVEL=$(1)$(HANDOFF_SUFFIX) LEVEL_DIR=$(2) BUILD_ROOT=$(HANDOFF_ROOT) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_THREADS=$(FLOW_THREADS) PYTHON=$(PYTHON) SDC_FILE=constraints/$(1)$$(if $$(filter func.%,$$*),$(HANDOFF_SDC_SUFFIX)).$$$$mode.sdc \
	MODE=$$$$mode CORNER=$$$$corner SPEF=$(3)/parasitics/SS.spef GATE_LIB_DIR=$(GATE_LIB_DIR) \
	OUT=$$@ ARRIVALS=$(2)/handoff/arrivals.$$*.tsv \
	$(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/handoff_sdc.tcl \
	    > $(2)/handoff/write.$$*.log 2>&1 \
	    || { rm -f $$@; tail -n 20 $(2)/handoff/write.$$*.log; exit 1; }
endef

$(eval $(call handoff_sdc_rules,psb_slice,$(HANDOFF_SLICE_DIR),$(SLICE_SIGNOFF_DIR),))
$(eval $(call handoff_sdc_rules,kiskadee_psb,$(HANDOFF_TOP_DIR),$(TOP_SIGNOFF_DIR),$(HANDOFF_SLICE_VIEWS)))

SLICE_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),psb_slice.$(mode).$(corner).sdc))
TOP_SDCS   := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),kiskadee_psb.$(mode).$(corner).sdc))

.PHONY: handoff-sdc
handoff-sdc: $(addprefix $(HANDOFF_SLICE_DIR)/handoff/,$(SLICE_SDCS)) $(addprefix $(HANDOFF_TOP_DIR)/handoff/,$(TOP_SDCS))

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A release with spare cells hands off the map of both levels' clusters and
# the top's ends under NEAR_CRITICAL_PS of setup slack in func at SS, each
# placed against its nearest cluster. The slack comes from the top's
# sign-off run on the DEF that is handed off.
NEAR_CRITICAL_PS := 100
TOP_SLACKS       := $(TOP_SIGNOFF_DIR)/timing/func/SS/sta.tsv

HANDOFF_SPARE_WORDS = --platform $(PLATFORM_DIR) \
                      --slice-dir $(HANDOFF_SLICE_DIR) --slice-settings flow/psb_slice$(HANDOFF_SUFFIX).cfg.tcl \
                      --top-dir $(HANDOFF_TOP_DIR) --top-settings flow/kiskadee_psb$(HANDOFF_SUFFIX).cfg.tcl \
                      --report $(TOP_SIGNOFF_DIR)/report.json --under-ps $(NEAR_CRITICAL_PS)

ifneq ($(HANDOFF_SPARES),)
$(addprefix $(HANDOFF_TOP_DIR)/handoff/,$(HANDOFF_SPARES)) &: scripts/handoff_spares.py \
        $(foreach dir,$(HANDOFF_SLICE_DIR) $(HANDOFF_TOP_DIR),$(dir)/final.def $(dir)/chains.json) \
        $(HANDOFF_SLICE_DIR)/psb_slice.lef flow/psb_slice$(HANDOFF_SUFFIX).cfg.tcl \
        flow/kiskadee_psb$(HANDOFF_SUFFIX).cfg.tcl $(TOP_SIGNOFF_DIR)/report.json $(TOP_SLACKS)
	@mkdir -p $(HANDOFF_TOP_DIR)/handoff
	$(PYTHON) scripts/handoff_spares.py $(HANDOFF_SPARE_WORDS) --slacks $(TOP_SLACKS) \
	    --map $(HANDOFF_TOP_DIR)/handoff/spare_map.tsv --ends $(HANDOFF_TOP_DIR)/handoff/near_critical_ends.tsv
endif

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------

# Each file lists as the folder's name, then the build file that it copies
SLICE_HANDOFF = psb_slice.lef:$(HANDOFF_SLICE_DIR)/psb_slice.lef \
                $(foreach corner,$(VIEW_CORNERS),psb_slice_$(corner).lib:$(HANDOFF_SLICE_DIR)/psb_slice_$(corner).lib) \
                psb_slice.v:$(HANDOFF_SLICE_DIR)/final.v psb_slice.spef:$(SLICE_SIGNOFF_DIR)/parasitics/SS.spef \
                psb_slice.odb:$(HANDOFF_SLICE_DIR)/final.odb psb_slice.def:$(HANDOFF_SLICE_DIR)/final.def \
                psb_slice.gds:$(HANDOFF_SLICE_DIR)/final.gds \
                psb_slice.func.sdc:constraints/psb_slice$(HANDOFF_SDC_SUFFIX).func.sdc psb_slice.shift.sdc:constraints/psb_slice.shift.sdc \
                $(foreach file,$(SLICE_SDCS),$(file):$(HANDOFF_SLICE_DIR)/handoff/$(file))

TOP_HANDOFF   = kiskadee_psb.lef:$(HANDOFF_TOP_DIR)/kiskadee_psb.lef \
                $(foreach corner,$(VIEW_CORNERS),kiskadee_psb_$(corner).lib:$(HANDOFF_TOP_DIR)/kiskadee_psb_$(corner).lib) \
                kiskadee_psb.v:$(HANDOFF_TOP_DIR)/final.v kiskadee_psb.spef:$(TOP_SIGNOFF_DIR)/parasitics/SS.spef \
                kiskadee_psb.odb:$(HANDOFF_TOP_DIR)/final.odb kiskadee_psb.def:$(HANDOFF_TOP_DIR)/final.def \
                kiskadee_psb.gds:$(HANDOFF_TOP_DIR)/final.gds \
                kiskadee_psb.func.sdc:constraints/kiskadee_psb$(HANDOFF_SDC_SUFFIX).func.sdc \
                kiskadee_psb.shift.sdc:constraints/kiskadee_psb.shift.sdc \
                $(foreach file,$(TOP_SDCS),$(file):$(HANDOFF_TOP_DIR)/handoff/$(file))
ifneq ($(HANDOFF_SPARES),)
TOP_HANDOFF  += $(foreach file,$(HANDOFF_SPARES),$(file):$(HANDOFF_TOP_DIR)/handoff/$(file))
endif

# Check reports that join the folder once the checks have passed
SLICE_REPORTS = sdc_check.txt:$(HANDOFF_SLICE_DIR)/handoff/sdc_check.txt
TOP_REPORTS   = sdc_check.txt:$(HANDOFF_TOP_DIR)/handoff/sdc_check.txt \
                $(foreach corner,$(READBACK_CORNERS),view_readback_$(corner).txt:$(HANDOFF_TOP_DIR)/handoff/view_readback_$(corner).txt)

.PHONY: handoff
handoff: $(HANDOFF_SLICE_BUILD) $(HANDOFF_TOP_BUILD) handoff-sdc $(addprefix $(HANDOFF_TOP_DIR)/handoff/,$(HANDOFF_SPARES))
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/psb_slice $(HANDOFF_DIR)/kiskadee_psb
	@for item in $(SLICE_HANDOFF); do cp $${item#*:} $(HANDOFF_DIR)/psb_slice/$${item%%:*} || exit 1; done
	@for item in $(TOP_HANDOFF); do cp $${item#*:} $(HANDOFF_DIR)/kiskadee_psb/$${item%%:*} || exit 1; done
	$(MAKE) --no-print-directory handoff-sdc-check handoff-views-check handoff-cases
	@for item in $(SLICE_REPORTS); do cp $${item#*:} $(HANDOFF_DIR)/psb_slice/$${item%%:*} || exit 1; done
	@for item in $(TOP_REPORTS); do cp $${item#*:} $(HANDOFF_DIR)/kiskadee_psb/$${item%%:*} || exit 1; done
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --run $(HANDOFF_RUN) \
	    --slice $(SLICE_HANDOFF) $(SLICE_REPORTS) --top $(TOP_HANDOFF) $(TOP_REPORTS)

# ----------------------------------------------------------------------------
# Hand-off constraints against sign-off
# ----------------------------------------------------------------------------

# Each written SDC alone, in a fresh session with the hand-off's netlist,
# parasitics and views, must give sign-off's worst setup and hold slack of
# its level, mode and corner within 1 ps. Every check runs, and the target
# fails if any of them misses.
# $(call sdc_check,LEVEL,BUILD_DIR,MODE,CORNER,SDC,REPORT,LOG,PORT_SLACK)
define sdc_check
	LEVEL=$(1)$(HANDOFF_SUFFIX) LEVEL_DIR=$(HANDOFF_DIR)/$(1) BUILD_ROOT=$(HANDOFF_DIR) FLOW_DIR=flow \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) PYTHON=$(PYTHON) SDC_FILE=$(5) \
	MODE=$(3) CORNER=$(4) GATE_LIB_DIR=$(GATE_LIB_DIR) REPORT=$(6) PORT_SLACK=$(8) \
	SIGNOFF_SETUP_NS=$$(awk -v mode=$(3) -v corner=$(4) '$$1 == mode && $$2 == corner { print $$3 }' $(2)/handoff/signoff.tsv) \
	SIGNOFF_HOLD_NS=$$(awk -v mode=$(3) -v corner=$(4) '$$1 == mode && $$2 == corner { print $$4 }' $(2)/handoff/signoff.tsv) \
	$(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/handoff_sdc_check.tcl > $(7) 2>&1
endef

HANDOFF_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),psb_slice.$(mode).$(corner))) \
                  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),kiskadee_psb.$(mode).$(corner)))

.PHONY: handoff-sdc-check
handoff-sdc-check: $(HANDOFF_SLICE_DIR)/handoff/signoff.tsv $(HANDOFF_TOP_DIR)/handoff/signoff.tsv $(GATE_LIBS)
	@for file in $(foreach item,$(SLICE_HANDOFF),psb_slice/$(firstword $(subst :, ,$(item)))) \
	    $(foreach item,$(TOP_HANDOFF),kiskadee_psb/$(firstword $(subst :, ,$(item)))); do \
	    [ -s $(HANDOFF_DIR)/$$file ] || { echo "handoff-sdc-check: $(HANDOFF_DIR)/$$file is missing; run make handoff"; exit 1; }; \
	done
	@failed=""; \
	for check in $(HANDOFF_CHECKS); do \
	    level=$${check%%.*}; rest=$${check#*.}; mode=$${rest%.*}; corner=$${rest#*.}; \
	    case $$level in psb_slice) dir=$(HANDOFF_SLICE_DIR);; *) dir=$(HANDOFF_TOP_DIR);; esac; \
	    rm -f $$dir/handoff/check.$$mode.$$corner.txt; \
	    if $(call sdc_check,$${level},$$dir,$$mode,$$corner,$(HANDOFF_DIR)/$$level/$$check.sdc,$$dir/handoff/check.$$mode.$$corner.txt,$$dir/handoff/check.$$mode.$$corner.log,$$dir/handoff/ports.$$mode.$$corner.tsv); \
	    then tail -n 2 $$dir/handoff/check.$$mode.$$corner.txt; \
	    else grep -E '^sdc check:|^Error' $$dir/handoff/check.$$mode.$$corner.log | tail -n 4; failed="$$failed $$check"; fi; \
	done; \
	for dir in $(HANDOFF_SLICE_DIR) $(HANDOFF_TOP_DIR); do \
	    { echo "# Generated by make handoff-sdc-check: each hand-off SDC against sign-off, 1 ps allowed"; \
	      head -n 1 $$dir/handoff/check.func.SS.txt 2>/dev/null; \
	      for mode in $(HANDOFF_MODES); do for corner in $(VIEW_CORNERS); do \
	          tail -n +2 $$dir/handoff/check.$$mode.$$corner.txt 2>/dev/null; done; done; } > $$dir/handoff/sdc_check.txt; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-sdc-check: missed$$failed"; exit 1; fi; \
	echo "handoff-sdc-check: all $(words $(HANDOFF_CHECKS)) SDCs give sign-off's slack within 1 ps"

# ----------------------------------------------------------------------------
# Top views read back by a die
# ----------------------------------------------------------------------------

# The top's abstract and timing views, read as a black box in a minimal die
# and timed against the port budgets at the slow and fast corners. Their
# port slack is set beside that of the flat run, which is the check of the
# func SDC above. A view that does not load or has lost an arc fails.
# $(call view_readback,VIEW_ROOT,CORNER,REPORT,LOG)
define view_readback
	LEVEL=kiskadee_psb$(HANDOFF_SUFFIX) LEVEL_DIR=$(1)/kiskadee_psb BUILD_ROOT=$(1) FLOW_DIR=flow \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) PYTHON=$(PYTHON) CORNER=$(2) \
	CORE_PERIOD_PS=$(HANDOFF_CORE_PERIOD) \
	WRAPPER=flow/die_wrapper.v REPORT=$(3) \
	FLAT_PORTS=$(HANDOFF_TOP_DIR)/handoff/ports.func.$(2).tsv \
	FLAT_ARRIVALS=$(HANDOFF_TOP_DIR)/handoff/arrivals.func.$(2).tsv \
	$(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/view_readback.tcl > $(4) 2>&1
endef

.PHONY: handoff-views-check
handoff-views-check:
	@failed=""; \
	for corner in $(READBACK_CORNERS); do \
	    report=$(HANDOFF_TOP_DIR)/handoff/view_readback_$$corner.txt; log=$(HANDOFF_TOP_DIR)/handoff/view_readback_$$corner.log; \
	    rm -f $$report; \
	    if $(call view_readback,$(HANDOFF_DIR),$$corner,$$report,$$log); then cat $$report; \
	    else tail -n 30 $$log; failed="$$failed $$corner"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-views-check: failed at$$failed"; exit 1; fi; \
	echo "handoff-views-check: the top's views load and time every budgeted port at $(READBACK_CORNERS)"

# ----------------------------------------------------------------------------
# Faulty cases
# ----------------------------------------------------------------------------

# Each case edits a copy of hand-off files as its edit.json says, and the
# check on that copy must fail on the line that its expect file names.
HANDOFF_SDC_CASES   = $(patsubst tests/cases/%/,%,$(sort $(dir $(wildcard tests/cases/handoff_sdc_*/edit.json))))
HANDOFF_VIEW_CASES  = $(patsubst tests/cases/%/,%,$(sort $(dir $(wildcard tests/cases/handoff_view_*/edit.json))))
HANDOFF_SPARE_CASES = $(patsubst tests/cases/%/,%,$(sort $(dir $(wildcard tests/cases/handoff_spares_*/sta.tsv.sed))))

# $(call handoff_case,CASE,TARGET)
define handoff_case
	@mkdir -p $(HANDOFF_CASE_DIR)
	@if [ ! -s tests/cases/$(1)/expect ]; then echo "$(1): no expect file"; exit 1; fi
	@if $(MAKE) --no-print-directory $(2) > $(HANDOFF_CASE_DIR)/$(1).log 2>&1; then \
	    echo "$(1): the check passed a faulty input"; exit 1; \
	elif ! grep -qE -f tests/cases/$(1)/expect $(HANDOFF_CASE_DIR)/$(1).log; then \
	    tail -n 20 $(HANDOFF_CASE_DIR)/$(1).log; echo "$(1): failed, but not on the expected line"; exit 1; \
	else \
	    echo "$(1): failed as it must:"; grep -m 3 -E -f tests/cases/$(1)/expect $(HANDOFF_CASE_DIR)/$(1).log | sed 's/^/    /'; \
	fi

endef

# The SDC cases edit a slice SDC, func at SS, whose check takes a minute
handoff-case-sdc-%:
	$(PYTHON) scripts/handoff_case.py tests/cases/$* $(HANDOFF_DIR)/psb_slice $(HANDOFF_CASE_DIR)/$*
	$(call sdc_check,psb_slice,$(HANDOFF_SLICE_DIR),func,SS,$(HANDOFF_CASE_DIR)/$*/psb_slice.func.SS.sdc,$(HANDOFF_CASE_DIR)/$*/check.txt,$(HANDOFF_CASE_DIR)/$*/check.log,$(HANDOFF_CASE_DIR)/$*/ports.tsv) \
	    || { grep -E '^sdc check:|^Error' $(HANDOFF_CASE_DIR)/$*/check.log; exit 1; }

# The view cases edit a copy of the top's views, read back at SS
handoff-case-view-%:
	$(PYTHON) scripts/handoff_case.py tests/cases/$* $(HANDOFF_DIR)/kiskadee_psb $(HANDOFF_CASE_DIR)/$*/kiskadee_psb
	$(call view_readback,$(HANDOFF_CASE_DIR)/$*,SS,$(HANDOFF_CASE_DIR)/$*/readback.txt,$(HANDOFF_CASE_DIR)/$*/readback.log) \
	    || { grep -E '^view readback:|^Error|ERROR' $(HANDOFF_CASE_DIR)/$*/readback.log; exit 1; }

# The spare cases edit a copy of the top's slack report with their sed
# script, and the listing must stop on it. Only a release with spare cells
# runs them.
handoff-case-spares-%:
	@mkdir -p $(HANDOFF_CASE_DIR)/$*
	sed -f tests/cases/$*/sta.tsv.sed $(TOP_SLACKS) > $(HANDOFF_CASE_DIR)/$*/sta.tsv
	@if cmp -s $(TOP_SLACKS) $(HANDOFF_CASE_DIR)/$*/sta.tsv; then echo "$*: the edit changes nothing"; exit 1; fi
	$(PYTHON) scripts/handoff_spares.py $(HANDOFF_SPARE_WORDS) --slacks $(HANDOFF_CASE_DIR)/$*/sta.tsv \
	    --map $(HANDOFF_CASE_DIR)/$*/spare_map.tsv --ends $(HANDOFF_CASE_DIR)/$*/near_critical_ends.tsv

.PHONY: handoff-cases
handoff-cases:
	@if [ -z "$(HANDOFF_SDC_CASES)" ] || [ -z "$(HANDOFF_VIEW_CASES)" ]; then echo "handoff-cases: cases missing"; exit 1; fi
	$(if $(HANDOFF_SPARES),@if [ -z "$(HANDOFF_SPARE_CASES)" ]; then echo "handoff-cases: spare cases missing"; exit 1; fi)
	$(foreach case,$(HANDOFF_SDC_CASES),$(call handoff_case,$(case),handoff-case-sdc-$(case)))
	$(foreach case,$(HANDOFF_VIEW_CASES),$(call handoff_case,$(case),handoff-case-view-$(case)))
	$(foreach case,$(if $(HANDOFF_SPARES),$(HANDOFF_SPARE_CASES)),$(call handoff_case,$(case),handoff-case-spares-$(case)))
