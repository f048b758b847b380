# ============================================================================
# backend.mk    Slice clock tree, routing, GDS and views
# ============================================================================

SLICE_DIR      := $(BUILD)/psb_slice
KLAYOUT_PYTHON ?= $(PYTHON)
VIEW_CORNERS   := SS TT FF

# ----------------------------------------------------------------------------
# Stages after placement
# ----------------------------------------------------------------------------

BACKEND_STAGES := 10_cts 11_groute 13_fill

PREVIOUS_10_cts    := 9_dplace
PREVIOUS_11_groute := 10_cts
PREVIOUS_12_route  := 11_groute
PREVIOUS_13_fill   := 12_route

STAGE_SECTIONS_10_cts    := Floorplan "Timing corners" "Clock tree" "Routing layers"
STAGE_SECTIONS_11_groute := "Timing corners" "Clock tree" "Global route" "Routing layers"
STAGE_SECTIONS_12_route  := "Timing corners" "Clock tree" "Detailed route" ECO "Routing layers"
STAGE_SECTIONS_13_fill   := "Timing corners" "Clock tree" Fill "Routing layers"
STAGE_TOOLS_10_cts       := flow/corners.tcl
STAGE_TOOLS_11_groute    := flow/corners.tcl
STAGE_TOOLS_12_route     := flow/corners.tcl flow/eco.tcl
STAGE_TOOLS_13_fill      := flow/corners.tcl

$(foreach stage,$(BACKEND_STAGES),$(eval $(call layout_stage,psb_slice,$(stage),$(SLICE_DIR)/$(PREVIOUS_$(stage)).odb,$(SLICE_SDC),)))

# ----------------------------------------------------------------------------
# Detailed route and hold ECO
# ----------------------------------------------------------------------------

# $(call slice_step,NAME,SCRIPT)
define slice_step
	@echo "layout: psb_slice $(1)"
	@start=$$(date +%s); \
	LEVEL=psb_slice LEVEL_DIR=$(SLICE_DIR) BUILD_ROOT=$(BUILD) FLOW_DIR=flow \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) PYTHON=$(PYTHON) SDC_FILE=$(SLICE_SDC) \
	$(PNR) -no_init -threads $(FLOW_THREADS) -exit $(2) \
	    > $(SLICE_DIR)/logs/$(1).log 2>&1 \
	    || { rm -f $@; tail -n 40 $(SLICE_DIR)/logs/$(1).log; echo "layout: psb_slice $(1) failed"; exit 1; }; \
	echo "layout: psb_slice $(1) done in $$(( $$(date +%s) - start )) s"
endef

# The hold ECO runs in the route stage's recipe, on the database that detailed
# route has just written, and leaves its result under the stage's own name,
# which fill reads.
$(SLICE_DIR)/12_route.stamp: $(SLICE_DIR)/11_groute.odb FORCE
	@mkdir -p $(SLICE_DIR)/logs
	@$(PYTHON) flow/settings.py sections flow/psb_slice.cfg.tcl $(STAGE_SECTIONS_12_route) \
	    > $(SLICE_DIR)/12_route.settings
	@$(STAMP) $@ $(SLICE_DIR)/11_groute.odb $(SLICE_SDC) $(SLICE_DIR)/12_route.settings flow/route.tcl \
	    $(FLOW_COMMON) $(STAGE_TOOLS_12_route) -- PLATFORM_DIR=$(PLATFORM_DIR)

$(SLICE_DIR)/12_route.odb: $(SLICE_DIR)/12_route.stamp
	$(call slice_step,12_route,flow/route.tcl)
	$(call slice_step,12_eco,flow/eco.tcl)

# ----------------------------------------------------------------------------
# Final database and parasitics
# ----------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches from the database.
$(SLICE_DIR)/final.stamp: $(SLICE_DIR)/13_fill.odb FORCE
	@$(PYTHON) flow/settings.py sections flow/psb_slice.cfg.tcl "Timing corners" "Clock tree" "Routing layers" \
	    > $(SLICE_DIR)/final.settings
	@$(STAMP) $@ $(SLICE_DIR)/13_fill.odb $(SLICE_SDC) $(SLICE_DIR)/final.settings flow/final.tcl \
	    flow/corners.tcl $(FLOW_COMMON) -- PLATFORM_DIR=$(PLATFORM_DIR)

$(SLICE_DIR)/final.odb: $(SLICE_DIR)/final.stamp
	@echo "layout: psb_slice final"
	@start=$$(date +%s); \
	LEVEL=psb_slice LEVEL_DIR=$(SLICE_DIR) BUILD_ROOT=$(BUILD) FLOW_DIR=flow \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) PYTHON=$(PYTHON) SDC_FILE=$(SLICE_SDC) \
	$(PNR) -no_init -threads $(FLOW_THREADS) -exit flow/final.tcl \
	    > $(SLICE_DIR)/logs/final.log 2>&1 \
	    || { rm -f $@; tail -n 40 $(SLICE_DIR)/logs/final.log; echo "layout: psb_slice final failed"; exit 1; }; \
	echo "layout: psb_slice final done in $$(( $$(date +%s) - start )) s"

$(SLICE_DIR)/final.def $(SLICE_DIR)/final.v $(SLICE_DIR)/final.spef: $(SLICE_DIR)/final.odb

$(SLICE_DIR)/reports/final.png: $(SLICE_DIR)/final.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL_DIR=$(SLICE_DIR) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_ROOT=$(BUILD) \
	LAYOUT_DEF=$(SLICE_DIR)/final.def PICTURE=$@ \
	$(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit scripts/layout_picture.tcl \
	    > $(SLICE_DIR)/logs/final_picture.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(SLICE_DIR)/logs/final_picture.log; exit 1; }

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

$(SLICE_DIR)/final_gds.stamp: $(SLICE_DIR)/final.odb FORCE
	@$(STAMP) $@ $(SLICE_DIR)/final.def flow/gds.py flow/settings.py flow/psb_slice.cfg.tcl \
	    -- PLATFORM_DIR=$(PLATFORM_DIR)

$(SLICE_DIR)/final.gds: $(SLICE_DIR)/final_gds.stamp
	$(KLAYOUT_PYTHON) flow/gds.py --def $(SLICE_DIR)/final.def --platform $(PLATFORM_DIR) \
	    --settings flow/psb_slice.cfg.tcl --out $@ > $(SLICE_DIR)/logs/gds.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(SLICE_DIR)/logs/gds.log; exit 1; }
	@tail -n 3 $(SLICE_DIR)/logs/gds.log

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------

# Each view is written in a session of its own: with several corners loaded,
# every view would get the slow corner's clock-to-output.
$(SLICE_DIR)/views_%.stamp: $(SLICE_DIR)/final.odb FORCE
	@$(STAMP) $@ $(SLICE_DIR)/final.odb $(SLICE_DIR)/final.spef $(SLICE_SDC) flow/views.tcl \
	    flow/corners.tcl $(FLOW_COMMON) -- PLATFORM_DIR=$(PLATFORM_DIR) VIEW=$*

$(SLICE_DIR)/psb_slice_%.lib: $(SLICE_DIR)/views_%.stamp
	LEVEL=psb_slice LEVEL_DIR=$(SLICE_DIR) BUILD_ROOT=$(BUILD) FLOW_DIR=flow \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) PYTHON=$(PYTHON) SDC_FILE=$(SLICE_SDC) VIEW=$* \
	$(PNR) -no_init -threads $(FLOW_THREADS) -exit flow/views.tcl \
	    > $(SLICE_DIR)/logs/views_$*.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(SLICE_DIR)/logs/views_$*.log; exit 1; }

# The routed slice's abstract replaces the placed one that the top started
# from.
$(SLICE_ABSTRACT): $(SLICE_DIR)/views_abstract.stamp
	LEVEL=psb_slice LEVEL_DIR=$(SLICE_DIR) BUILD_ROOT=$(BUILD) FLOW_DIR=flow \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) PYTHON=$(PYTHON) SDC_FILE=$(SLICE_SDC) VIEW=abstract \
	$(PNR) -no_init -threads $(FLOW_THREADS) -exit flow/views.tcl \
	    > $(SLICE_DIR)/logs/views_abstract.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(SLICE_DIR)/logs/views_abstract.log; exit 1; }

.PRECIOUS: $(SLICE_DIR)/views_%.stamp $(SLICE_DIR)/psb_slice_%.lib

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: cts-slice route-slice final-slice gds-slice views-slice

cts-slice:   $(SLICE_DIR)/10_cts.odb
route-slice: $(SLICE_DIR)/12_route.odb
final-slice: $(SLICE_DIR)/final.odb $(SLICE_DIR)/reports/final.png
gds-slice:   $(SLICE_DIR)/final.gds
views-slice: $(SLICE_ABSTRACT) $(foreach corner,$(VIEW_CORNERS),$(SLICE_DIR)/psb_slice_$(corner).lib)

# ============================================================================
# Top level after placement
# ============================================================================

TOP_DIR   := $(BUILD)/kiskadee_psb
TOP_VIEWS := $(SLICE_ABSTRACT) $(foreach corner,$(VIEW_CORNERS),$(SLICE_DIR)/psb_slice_$(corner).lib)

TOP_BACKEND_STAGES := 10_cts_top 11_groute_top 12_route_top 13_fill_top

PREVIOUS_10_cts_top    := 9_dplace
PREVIOUS_11_groute_top := 10_cts_top
PREVIOUS_12_route_top  := 11_groute_top
PREVIOUS_13_fill_top   := 12_route_top

STAGE_SECTIONS_10_cts_top    := "Timing corners" "Clock tree" "Routing layers"
STAGE_SECTIONS_11_groute_top := "Timing corners" "Clock tree" "Global route" "Routing layers"
STAGE_SECTIONS_12_route_top  := "Timing corners" "Clock tree" "Detailed route" "Routing layers"
STAGE_SECTIONS_13_fill_top   := "Timing corners" "Clock tree" Fill "Routing layers"
STAGE_TOOLS_10_cts_top       := flow/corners.tcl flow/corners_top.tcl
STAGE_TOOLS_11_groute_top    := flow/corners.tcl flow/corners_top.tcl $(ROUTER_SETTINGS)
STAGE_TOOLS_12_route_top     := flow/corners.tcl flow/corners_top.tcl
STAGE_TOOLS_13_fill_top      := flow/corners.tcl flow/corners_top.tcl

$(foreach stage,$(TOP_BACKEND_STAGES),$(eval $(call layout_stage,kiskadee_psb,$(stage),$(TOP_DIR)/$(PREVIOUS_$(stage)).odb,$(TOP_SDC),$(TOP_VIEWS))))

# ----------------------------------------------------------------------------
# Top final database and parasitics
# ----------------------------------------------------------------------------

$(TOP_DIR)/final.stamp: $(TOP_DIR)/13_fill_top.odb $(TOP_VIEWS) FORCE
	@$(PYTHON) flow/settings.py sections flow/kiskadee_psb.cfg.tcl "Timing corners" "Clock tree" "Routing layers" \
	    > $(TOP_DIR)/final.settings
	@$(STAMP) $@ $(TOP_DIR)/13_fill_top.odb $(TOP_SDC) $(TOP_VIEWS) $(TOP_DIR)/final.settings flow/final_top.tcl \
	    flow/corners.tcl flow/corners_top.tcl $(FLOW_COMMON) -- PLATFORM_DIR=$(PLATFORM_DIR)

$(TOP_DIR)/final.odb: $(TOP_DIR)/final.stamp
	@echo "layout: kiskadee_psb final"
	@start=$$(date +%s); \
	LEVEL=kiskadee_psb LEVEL_DIR=$(TOP_DIR) BUILD_ROOT=$(BUILD) FLOW_DIR=flow \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) PYTHON=$(PYTHON) SDC_FILE=$(TOP_SDC) \
	$(PNR) -no_init -threads $(FLOW_THREADS) -exit flow/final_top.tcl \
	    > $(TOP_DIR)/logs/final.log 2>&1 \
	    || { rm -f $@; tail -n 40 $(TOP_DIR)/logs/final.log; echo "layout: kiskadee_psb final failed"; exit 1; }; \
	echo "layout: kiskadee_psb final done in $$(( $$(date +%s) - start )) s"

$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef: $(TOP_DIR)/final.odb

$(TOP_DIR)/reports/final.png: $(TOP_DIR)/final.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL_DIR=$(TOP_DIR) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_ROOT=$(BUILD) \
	LAYOUT_DEF=$(TOP_DIR)/final.def PICTURE=$@ \
	$(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit scripts/layout_picture.tcl \
	    > $(TOP_DIR)/logs/final_picture.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(TOP_DIR)/logs/final_picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Top GDS
# ----------------------------------------------------------------------------

# The slice enters as its own routed GDS, over the abstract that the DEF
# places.
$(TOP_DIR)/final_gds.stamp: $(TOP_DIR)/final.odb $(SLICE_DIR)/final.gds FORCE
	@$(STAMP) $@ $(TOP_DIR)/final.def $(SLICE_ABSTRACT) $(SLICE_DIR)/final.gds flow/gds.py flow/settings.py \
	    flow/kiskadee_psb.cfg.tcl -- PLATFORM_DIR=$(PLATFORM_DIR)

$(TOP_DIR)/final.gds: $(TOP_DIR)/final_gds.stamp
	$(KLAYOUT_PYTHON) flow/gds.py --def $(TOP_DIR)/final.def --platform $(PLATFORM_DIR) \
	    --settings flow/kiskadee_psb.cfg.tcl --block $(SLICE_ABSTRACT) $(SLICE_DIR)/final.gds \
	    --out $@ > $(TOP_DIR)/logs/gds.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(TOP_DIR)/logs/gds.log; exit 1; }
	@tail -n 3 $(TOP_DIR)/logs/gds.log

# ----------------------------------------------------------------------------
# Top targets
# ----------------------------------------------------------------------------

.PHONY: cts-top route-top final-top gds-top

cts-top:   $(TOP_DIR)/10_cts_top.odb
route-top: $(TOP_DIR)/12_route_top.odb
final-top: $(TOP_DIR)/final.odb $(TOP_DIR)/reports/final.png
gds-top:   $(TOP_DIR)/final.gds
