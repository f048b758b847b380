# ============================================================================
# checks_final.mk    Own checks on the final layout of both levels
# ============================================================================

CHECK_FINAL      = $(PYTHON) scripts/check_final.py
FINAL_SLICE_DIR  = $(BUILD)/psb_slice
FINAL_TOP_DIR    = $(BUILD)/kiskadee_psb
FINAL_CASE_DIR   = $(BUILD)/checks/final_cases

# The top is not routed yet. Its checks run on the placed database with
# TOP_CHECK_STAGE=9_dplace, where the clock report must fail for lack of a tree.
TOP_CHECK_STAGE ?= final

SLICE_CHECK_REPORTS = $(addprefix $(FINAL_SLICE_DIR)/reports/final_own_,utilization.txt vt.txt clock.txt clock_slew.txt)
TOP_CHECK_REPORTS   = $(addprefix $(FINAL_TOP_DIR)/reports/$(TOP_CHECK_STAGE)_own_,channels.txt instances.txt vt.txt clock.txt clock_slew.txt)

.PHONY: check-final-slice check-final-top check-final-cases

check-final-slice: $(SLICE_CHECK_REPORTS)
check-final-top:   $(TOP_CHECK_REPORTS)

# ----------------------------------------------------------------------------
# Report recipes
# ----------------------------------------------------------------------------

# A missed report is kept beside the target as .failed, so that make runs
# the check again next time.
# $(call final_report,REPORT,COMMAND)
define final_report
	@mkdir -p $(dir $(1))
	@rm -f $(1).failed
	@if $(2) > $(1).tmp 2>&1; then mv $(1).tmp $(1); cat $(1); \
	else cat $(1).tmp; mv $(1).tmp $(1).failed; echo "$(notdir $(1)): missed, report in $(1).failed"; exit 1; fi
endef

# $(call clock_report,LEVEL,STAGE,SDC,REPORT,LIMITS,LEVEL FOLDER)
define clock_report
	@mkdir -p $(dir $(4))
	@rm -f $(4).failed $(4).tmp
	@if LEVEL=$(1) LEVEL_DIR=$(or $(6),$(BUILD)/$(1)) BUILD_ROOT=$(BUILD) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
	    FLOW_THREADS=$(FLOW_THREADS) PYTHON=$(PYTHON) SDC_FILE=$(3) CHECK_STAGE=$(2) CHECK_LIMITS=$(5) \
	    REPORT=$(4).tmp $(PNR) -no_init -threads $(FLOW_THREADS) -exit scripts/clock_report.tcl \
	    > $(basename $(4)).log 2>&1 && grep -q '^clock_report: PASS' $(4).tmp; \
	then mv $(4).tmp $(4); cat $(4); \
	else if [ -s $(4).tmp ]; then cat $(4).tmp; mv $(4).tmp $(4).failed; \
	    else tail -n 20 $(basename $(4)).log; fi; \
	    echo "$(notdir $(4)): missed, report in $(4).failed"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

FINAL_SLICE_CHECK_INPUTS = $(FINAL_SLICE_DIR)/final.odb scripts/check_final.py scripts/check_floorplan.py \
                           flow/psb_slice.cfg.tcl

$(FINAL_SLICE_DIR)/reports/final_own_utilization.txt: $(FINAL_SLICE_CHECK_INPUTS) $(FINAL_SLICE_DIR)/synth.v
	$(call final_report,$@,$(CHECK_FINAL) utilization --settings flow/psb_slice.cfg.tcl --platform $(PLATFORM_DIR) \
	    --def $(FINAL_SLICE_DIR)/final.def --synth $(FINAL_SLICE_DIR)/synth.v)

$(FINAL_SLICE_DIR)/reports/final_own_vt.txt: $(FINAL_SLICE_CHECK_INPUTS)
	$(call final_report,$@,$(CHECK_FINAL) vt --settings flow/psb_slice.cfg.tcl --platform $(PLATFORM_DIR) \
	    --netlist $(FINAL_SLICE_DIR)/final.v)

$(FINAL_SLICE_DIR)/reports/final_own_clock_slew.txt: constraints/psb_slice.func.sdc constraints/psb_slice.shift.sdc \
        scripts/check_final.py
	$(call final_report,$@,$(CHECK_FINAL) clock-slew --settings flow/psb_slice.cfg.tcl \
	    --sdc constraints/psb_slice.func.sdc --sdc constraints/psb_slice.shift.sdc)

$(FINAL_SLICE_DIR)/reports/final_own_clock.txt: $(FINAL_SLICE_CHECK_INPUTS) scripts/clock_report.tcl \
        flow/corners.tcl constraints/psb_slice.func.sdc
	$(call clock_report,psb_slice,final,constraints/psb_slice.func.sdc,$@,)

# ----------------------------------------------------------------------------
# Top and the whole design
# ----------------------------------------------------------------------------

FINAL_TOP_CHECK_INPUTS = $(FINAL_TOP_DIR)/$(TOP_CHECK_STAGE).odb $(FINAL_SLICE_DIR)/final.odb \
                         scripts/check_final.py scripts/check_floorplan.py flow/kiskadee_psb.cfg.tcl

$(FINAL_TOP_DIR)/reports/$(TOP_CHECK_STAGE)_own_channels.txt: $(FINAL_TOP_CHECK_INPUTS)
	$(call final_report,$@,$(CHECK_FINAL) channels --settings flow/kiskadee_psb.cfg.tcl --platform $(PLATFORM_DIR) \
	    --def $(FINAL_TOP_DIR)/$(TOP_CHECK_STAGE).def --block psb_slice=$(FINAL_SLICE_DIR)/final.def)

$(FINAL_TOP_DIR)/reports/$(TOP_CHECK_STAGE)_own_instances.txt: $(FINAL_TOP_CHECK_INPUTS)
	$(call final_report,$@,$(CHECK_FINAL) instances --settings flow/kiskadee_psb.cfg.tcl --platform $(PLATFORM_DIR) \
	    --def $(FINAL_TOP_DIR)/$(TOP_CHECK_STAGE).def --block psb_slice=$(FINAL_SLICE_DIR)/final.def)

$(FINAL_TOP_DIR)/reports/$(TOP_CHECK_STAGE)_own_vt.txt: $(FINAL_TOP_CHECK_INPUTS)
	$(call final_report,$@,$(CHECK_FINAL) vt --settings flow/kiskadee_psb.cfg.tcl --platform $(PLATFORM_DIR) \
	    --netlist $(FINAL_TOP_DIR)/$(TOP_CHECK_STAGE).v --block psb_slice=$(FINAL_SLICE_DIR)/final.v)

$(FINAL_TOP_DIR)/reports/$(TOP_CHECK_STAGE)_own_clock_slew.txt: constraints/kiskadee_psb.func.sdc \
        constraints/kiskadee_psb.shift.sdc scripts/check_final.py
	$(call final_report,$@,$(CHECK_FINAL) clock-slew --settings flow/kiskadee_psb.cfg.tcl \
	    --sdc constraints/kiskadee_psb.func.sdc --sdc constraints/kiskadee_psb.shift.sdc)

$(FINAL_TOP_DIR)/reports/$(TOP_CHECK_STAGE)_own_clock.txt: $(FINAL_TOP_CHECK_INPUTS) scripts/clock_report.tcl \
        flow/corners.tcl flow/corners_top.tcl constraints/kiskadee_psb.func.sdc
	$(call clock_report,kiskadee_psb,$(TOP_CHECK_STAGE),constraints/kiskadee_psb.func.sdc,$@,,$(FINAL_TOP_DIR))

# ----------------------------------------------------------------------------
# Faulty cases
# ----------------------------------------------------------------------------

# Each case must fail its check on the line that its expect file names.
FINAL_CASES = $(patsubst tests/cases/%/expect,%,$(sort $(wildcard tests/cases/final_*/expect)))

# $(call final_case,CASE)
define final_case
	@mkdir -p $(FINAL_CASE_DIR)
	@if $(MAKE) --no-print-directory final-case-$(1) > $(FINAL_CASE_DIR)/$(1).log 2>&1; then \
	    echo "$(1): the check passed a faulty input"; exit 1; \
	elif ! grep -qE -f tests/cases/$(1)/expect $(FINAL_CASE_DIR)/$(1).log; then \
	    tail -n 20 $(FINAL_CASE_DIR)/$(1).log; echo "$(1): failed, but not on the expected line"; exit 1; \
	else \
	    echo "$(1): failed as it must:"; grep -m 3 -E -f tests/cases/$(1)/expect $(FINAL_CASE_DIR)/$(1).log | sed 's/^/    /'; \
	fi

endef

check-final-cases: $(FINAL_SLICE_DIR)/final.odb $(FINAL_SLICE_DIR)/9_dplace.odb
	@if [ -z "$(FINAL_CASES)" ]; then echo "check-final-cases: no case found"; exit 1; fi
	$(foreach case,$(FINAL_CASES),$(call final_case,$(case)))

final-case-final_utilization_wide:
	$(CHECK_FINAL) utilization --settings flow/psb_slice.cfg.tcl --platform $(PLATFORM_DIR) \
	    --def tests/cases/final_utilization_wide/final.def --synth tests/cases/final_utilization_wide/synth.v

final-case-final_vt_slice:
	$(CHECK_FINAL) vt --settings flow/psb_slice.cfg.tcl --platform $(PLATFORM_DIR) \
	    --netlist tests/cases/final_vt_slice/final.v

final-case-final_vt_whole:
	$(CHECK_FINAL) vt --settings flow/kiskadee_psb.cfg.tcl --platform $(PLATFORM_DIR) \
	    --netlist tests/cases/final_vt_whole/top.v --block psb_slice=tests/cases/final_vt_whole/slice.v

final-case-final_channels_wide:
	$(CHECK_FINAL) channels --settings flow/kiskadee_psb.cfg.tcl --platform $(PLATFORM_DIR) \
	    --def tests/cases/final_channels_wide/top.def --block psb_slice=tests/cases/final_channels_wide/slice.def

final-case-final_instances_low:
	$(CHECK_FINAL) instances --settings flow/kiskadee_psb.cfg.tcl --platform $(PLATFORM_DIR) \
	    --def tests/cases/final_instances_low/top.def --block psb_slice=tests/cases/final_instances_low/slice.def

final-case-final_clock_slew_limit:
	$(CHECK_FINAL) clock-slew --settings flow/psb_slice.cfg.tcl --sdc tests/cases/final_clock_slew_limit/func.sdc

# The placed slice stands for a database without a tree.
final-case-final_clock_no_tree:
	$(call clock_report,psb_slice,9_dplace,constraints/psb_slice.func.sdc,$(FINAL_CASE_DIR)/no_tree/reports/clock.txt,)

final-case-final_clock_skew_tight:
	$(call clock_report,psb_slice,final,constraints/psb_slice.func.sdc,$(FINAL_CASE_DIR)/skew_tight/reports/clock.txt,tests/cases/final_clock_skew_tight/limits.tcl)

# ----------------------------------------------------------------------------
# Worst paths listing
# ----------------------------------------------------------------------------

# A path report cut short inside a path must stop the listing.
.PHONY: worst-paths-case
worst-paths-case:
	@mkdir -p $(FINAL_CASE_DIR)
	@if $(PYTHON) scripts/worst_paths.py tests/cases/worst_paths_truncated \
	        > $(FINAL_CASE_DIR)/worst_paths_truncated.log 2>&1; then \
	    echo "worst_paths_truncated: the listing passed a truncated report"; exit 1; \
	elif ! grep -qE -f tests/cases/worst_paths_truncated/expect $(FINAL_CASE_DIR)/worst_paths_truncated.log; then \
	    tail -n 20 $(FINAL_CASE_DIR)/worst_paths_truncated.log; \
	    echo "worst_paths_truncated: failed, but not on the expected line"; exit 1; \
	else \
	    echo "worst_paths_truncated: failed as it must:"; \
	    sed 's/^/    /' $(FINAL_CASE_DIR)/worst_paths_truncated.log; \
	fi
