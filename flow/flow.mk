# ============================================================================
# flow.mk    Floorplan, power grid and placement stages
# ============================================================================

BUILD        ?= build
PYTHON       ?= python3
OPENROAD     ?= openroad
STAMP        ?= $(PYTHON) scripts/content_stamp.py
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS ?= $(or $(THREADS),4)

SLICE_NETLIST ?= $(BUILD)/psb_slice/synth.v
SLICE_SDC     ?= constraints/psb_slice.func.sdc
TOP_NETLIST   ?= $(BUILD)/kiskadee_psb/synth.v
TOP_SDC       ?= constraints/kiskadee_psb.func.sdc

# The router's command comes from the tool include.
ifeq ($(strip $(PNR)),)
PNR = $(error PNR is not set; the tool include defines the router's command)
endif

LAYOUT_STAGES := 1_floorplan 2_pins 3_macros 4_taps 5_grid 6_scan_swap 7_gplace 8_scan_stitch 9_dplace

PREVIOUS_2_pins        := 1_floorplan
PREVIOUS_3_macros      := 2_pins
PREVIOUS_4_taps        := 3_macros
PREVIOUS_5_grid        := 4_taps
PREVIOUS_6_scan_swap   := 5_grid
PREVIOUS_7_gplace      := 6_scan_swap
PREVIOUS_8_scan_stitch := 7_gplace
PREVIOUS_9_dplace      := 8_scan_stitch

FLOW_COMMON := flow/common.tcl flow/settings.py scripts/content_stamp.py

# Settings sections that each stage reads; a stage is redone only when one
# of its own sections changes.
STAGE_SECTIONS_1_floorplan   := Floorplan Pins "Routing layers"
STAGE_SECTIONS_2_pins        := Pins "Routing layers"
STAGE_SECTIONS_3_macros      := Floorplan "Routing layers"
STAGE_SECTIONS_4_taps        := Floorplan Taps "Routing layers"
STAGE_SECTIONS_5_grid        := Floorplan "Power grid" "Routing layers"
STAGE_SECTIONS_6_scan_swap   := Scan "Routing layers"
STAGE_SECTIONS_7_gplace      := Placement "Routing layers"
STAGE_SECTIONS_8_scan_stitch := Scan Placement "Routing layers"
STAGE_SECTIONS_9_dplace      := Placement "Routing layers"
STAGE_TOOLS_1_floorplan   := flow/floorplan.py
STAGE_TOOLS_2_pins        := flow/pins.py
# A speed grade's own grid file is stamped by the grade's stages alone, so
# that the release stages keep their inputs
STAGE_TOOLS_5_grid        := $(filter-out %_1100.tcl,$(wildcard flow/grid_*.tcl))
STAGE_TOOLS_8_scan_stitch := flow/scan_order.py

# ----------------------------------------------------------------------------
# Stage template
# ----------------------------------------------------------------------------

# $(1) level, $(2) stage, $(3) database or netlist it starts from,
# $(4) constraints, $(5) files that the level adds
define layout_stage
$(BUILD)/$(1)/$(2).stamp: $(3) $(5) FORCE
	@mkdir -p $(BUILD)/$(1)/logs
	@$(PYTHON) flow/settings.py sections flow/$(1).cfg.tcl $(STAGE_SECTIONS_$(2)) > $(BUILD)/$(1)/$(2).settings
	@$(STAMP) $$@ $(3) $(4) $(5) $(BUILD)/$(1)/$(2).settings \
	    flow/$(patsubst $(firstword $(subst _, ,$(2)))_%,%,$(2)).tcl $(FLOW_COMMON) \
	    $(STAGE_TOOLS_$(2)) -- PLATFORM_DIR=$(PLATFORM_DIR)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	@echo "layout: $(1) $(2)"
	@start=$$$$(date +%s); \
	LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) BUILD_ROOT=$(BUILD) FLOW_DIR=flow \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) PYTHON=$(PYTHON) \
	STAGE_INPUT=$(3) SDC_FILE=$(4) \
	$(PNR) -no_init -threads $(FLOW_THREADS) -exit \
	    flow/$(patsubst $(firstword $(subst _, ,$(2)))_%,%,$(2)).tcl \
	    > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	    || { rm -f $$@; tail -n 40 $(BUILD)/$(1)/logs/$(2).log; echo "layout: $(1) $(2) failed"; exit 1; }; \
	echo "layout: $(1) $(2) done in $$$$(( $$$$(date +%s) - start )) s"
endef

# $(1) level, $(2) netlist, $(3) constraints, $(4) files that the level adds
define layout_level
$(eval $(call layout_stage,$(1),1_floorplan,$(2),$(3),$(4)))
$(foreach stage,$(wordlist 2,9,$(LAYOUT_STAGES)),$(eval $(call layout_stage,$(1),$(stage),$(BUILD)/$(1)/$(PREVIOUS_$(stage)).odb,$(3),$(4))))

$(BUILD)/$(1)/reports/placed_timing.rpt: $(BUILD)/$(1)/9_dplace.odb flow/report_placed.tcl flow/$(1).cfg.tcl $(3)
	@mkdir -p $(BUILD)/$(1)/reports
	LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) BUILD_ROOT=$(BUILD) FLOW_DIR=flow \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) PYTHON=$(PYTHON) SDC_FILE=$(3) \
	$(PNR) -no_init -threads $(FLOW_THREADS) -exit flow/report_placed.tcl \
	    > $(BUILD)/$(1)/logs/report_placed.log 2>&1 \
	    || { rm -f $$@; tail -n 40 $(BUILD)/$(1)/logs/report_placed.log; exit 1; }

$(BUILD)/$(1)/reports/placed.png: $(BUILD)/$(1)/9_dplace.odb scripts/layout_picture.tcl
	@mkdir -p $(BUILD)/$(1)/reports
	QT_QPA_PLATFORM=offscreen LEVEL_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_ROOT=$(BUILD) \
	LAYOUT_DEF=$(BUILD)/$(1)/9_dplace.def PICTURE=$$@ \
	$(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit scripts/layout_picture.tcl \
	    > $(BUILD)/$(1)/logs/picture.log 2>&1 \
	    || { rm -f $$@; tail -n 20 $(BUILD)/$(1)/logs/picture.log; exit 1; }

$(BUILD)/$(1)/reports/check_floorplan.txt: $(BUILD)/$(1)/9_dplace.odb scripts/check_floorplan.py flow/$(1).cfg.tcl
	@mkdir -p $(BUILD)/$(1)/reports
	$(PYTHON) scripts/check_floorplan.py --settings flow/$(1).cfg.tcl --level-dir $(BUILD)/$(1) \
	    --def $(BUILD)/$(1)/9_dplace.def --platform $(PLATFORM_DIR) > $$@.tmp \
	    || { cat $$@.tmp; rm -f $$@.tmp; exit 1; }
	@mv $$@.tmp $$@
	@cat $$@
endef

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

SLICE_ABSTRACT := $(BUILD)/psb_slice/psb_slice.lef
SLICE_VIEWS    := $(SLICE_ABSTRACT) $(BUILD)/psb_slice/psb_slice_SS.lib

$(eval $(call layout_level,psb_slice,$(SLICE_NETLIST),$(SLICE_SDC),))
$(eval $(call layout_level,kiskadee_psb,$(TOP_NETLIST),$(TOP_SDC),$(SLICE_VIEWS)))

# The top places the slice from the abstract and timing views of the routed
# slice, which flow/backend.mk builds.

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The floorplan check must fail on a placed case with known faults.
check-floorplan-case:
	@if $(PYTHON) scripts/check_floorplan.py --settings flow/psb_slice.cfg.tcl \
	    --level-dir tests/cases/check_floorplan_bad --def tests/cases/check_floorplan_bad/placed.def \
	    --platform $(PLATFORM_DIR); then echo "check_floorplan passed a faulty case"; exit 1; \
	else echo "check_floorplan failed the faulty case, as it must"; fi

.PHONY: floorplan-slice place-slice dplace-slice check-slice abstract-slice check-floorplan-case
.PHONY: floorplan-top place-top dplace-top check-top FORCE

floorplan-slice: $(BUILD)/psb_slice/5_grid.odb
place-slice:     $(BUILD)/psb_slice/8_scan_stitch.odb
dplace-slice:    $(BUILD)/psb_slice/reports/placed_timing.rpt $(BUILD)/psb_slice/reports/placed.png
check-slice:     $(BUILD)/psb_slice/reports/check_floorplan.txt
abstract-slice:  $(SLICE_ABSTRACT)

floorplan-top:   $(BUILD)/kiskadee_psb/5_grid.odb
place-top:       $(BUILD)/kiskadee_psb/8_scan_stitch.odb
dplace-top:      $(BUILD)/kiskadee_psb/reports/placed_timing.rpt $(BUILD)/kiskadee_psb/reports/placed.png
check-top:       $(BUILD)/kiskadee_psb/reports/check_floorplan.txt

FORCE:
