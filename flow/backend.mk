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
# Slice before the IR repair
# ============================================================================

# The slice as it stood before the IR repair, for the repair's maps and
# listing: no strap pairs in the kept positions, and each macro clock buffer
# at its row's end. It is built from the same netlist in a folder of its own
# and never touches the slice's own stages. The flow scripts read IR_REPAIR
# from these recipes alone, so a value given to make cannot reach the slice's
# own build.
unexport IR_REPAIR

UNREPAIRED_DIR    := $(BUILD)/psb_slice_unrepaired
UNREPAIRED_STAGES := $(LAYOUT_STAGES) 10_cts 11_groute 13_fill
UNREPAIRED_CONFIG := $(UNREPAIRED_DIR)/psb_slice_unrepaired.toml
UNREPAIRED_OUT    ?= $(BUILD)/signoff/psb_slice-unrepaired

# $(call unrepaired_step,LEVEL,NAME,SCRIPT,INPUT,CONSTRAINTS)
define unrepaired_step
	@echo "layout: $(1) unrepaired $(2)"
	@start=$$(date +%s); \
	IR_REPAIR=0 LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1)_unrepaired BUILD_ROOT=$(BUILD) FLOW_DIR=flow \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) PYTHON=$(PYTHON) \
	STAGE_INPUT=$(4) SDC_FILE=$(5) \
	$(PNR) -no_init -threads $(FLOW_THREADS) -exit $(3) \
	    > $(BUILD)/$(1)_unrepaired/logs/$(2).log 2>&1 \
	    || { rm -f $@; tail -n 40 $(BUILD)/$(1)_unrepaired/logs/$(2).log; echo "layout: $(1) unrepaired $(2) failed"; exit 1; }; \
	echo "layout: $(1) unrepaired $(2) done in $$(( $$(date +%s) - start )) s"
endef

# $(1) level, $(2) stage, $(3) database or netlist it starts from,
# $(4) constraints, $(5) files that the level adds, $(6) flow script
define unrepaired_stage
$(BUILD)/$(1)_unrepaired/$(2).stamp: $(3) $(5) FORCE
	@mkdir -p $(BUILD)/$(1)_unrepaired/logs
	@$(PYTHON) flow/settings.py sections flow/$(1).cfg.tcl $(STAGE_SECTIONS_$(2)) \
	    > $(BUILD)/$(1)_unrepaired/$(2).settings
	@$(STAMP) $$@ $(3) $(4) $(5) $(BUILD)/$(1)_unrepaired/$(2).settings $(6) $(FLOW_COMMON) \
	    $(STAGE_TOOLS_$(2)) -- PLATFORM_DIR=$(PLATFORM_DIR) IR_REPAIR=0

$(BUILD)/$(1)_unrepaired/$(2).odb: $(BUILD)/$(1)_unrepaired/$(2).stamp
	$$(call unrepaired_step,$(1),$(2),$(6),$(3),$(4))
endef

$(eval $(call unrepaired_stage,psb_slice,1_floorplan,$(SLICE_NETLIST),$(SLICE_SDC),,flow/floorplan.tcl))
$(foreach stage,$(wordlist 2,$(words $(UNREPAIRED_STAGES)),$(UNREPAIRED_STAGES)),$(eval $(call unrepaired_stage,psb_slice,$(stage),$(UNREPAIRED_DIR)/$(PREVIOUS_$(stage)).odb,$(SLICE_SDC),,flow/$(patsubst $(firstword $(subst _, ,$(stage)))_%,%,$(stage)).tcl)))

# Detailed route and the hold ECO, as in the slice's own route stage
$(UNREPAIRED_DIR)/12_route.stamp: $(UNREPAIRED_DIR)/11_groute.odb FORCE
	@mkdir -p $(UNREPAIRED_DIR)/logs
	@$(PYTHON) flow/settings.py sections flow/psb_slice.cfg.tcl $(STAGE_SECTIONS_12_route) \
	    > $(UNREPAIRED_DIR)/12_route.settings
	@$(STAMP) $@ $(UNREPAIRED_DIR)/11_groute.odb $(SLICE_SDC) $(UNREPAIRED_DIR)/12_route.settings flow/route.tcl \
	    $(FLOW_COMMON) $(STAGE_TOOLS_12_route) -- PLATFORM_DIR=$(PLATFORM_DIR) IR_REPAIR=0

$(UNREPAIRED_DIR)/12_route.odb: $(UNREPAIRED_DIR)/12_route.stamp
	$(call unrepaired_step,psb_slice,12_route,flow/route.tcl,$(UNREPAIRED_DIR)/11_groute.odb,$(SLICE_SDC))
	$(call unrepaired_step,psb_slice,12_eco,flow/eco.tcl,$(UNREPAIRED_DIR)/12_route.odb,$(SLICE_SDC))

$(UNREPAIRED_DIR)/final.stamp: $(UNREPAIRED_DIR)/13_fill.odb FORCE
	@$(PYTHON) flow/settings.py sections flow/psb_slice.cfg.tcl "Timing corners" "Clock tree" "Routing layers" \
	    > $(UNREPAIRED_DIR)/final.settings
	@$(STAMP) $@ $(UNREPAIRED_DIR)/13_fill.odb $(SLICE_SDC) $(UNREPAIRED_DIR)/final.settings flow/final.tcl \
	    flow/corners.tcl $(FLOW_COMMON) -- PLATFORM_DIR=$(PLATFORM_DIR) IR_REPAIR=0

$(UNREPAIRED_DIR)/final.odb: $(UNREPAIRED_DIR)/final.stamp
	$(call unrepaired_step,psb_slice,final,flow/final.tcl,$(UNREPAIRED_DIR)/13_fill.odb,$(SLICE_SDC))

$(UNREPAIRED_DIR)/final.def $(UNREPAIRED_DIR)/final.v $(UNREPAIRED_DIR)/final.spef: $(UNREPAIRED_DIR)/final.odb

$(UNREPAIRED_DIR)/final_gds.stamp: $(UNREPAIRED_DIR)/final.odb FORCE
	@$(STAMP) $@ $(UNREPAIRED_DIR)/final.def flow/gds.py flow/settings.py flow/psb_slice.cfg.tcl \
	    -- PLATFORM_DIR=$(PLATFORM_DIR) IR_REPAIR=0

$(UNREPAIRED_DIR)/final.gds: $(UNREPAIRED_DIR)/final_gds.stamp
	$(KLAYOUT_PYTHON) flow/gds.py --def $(UNREPAIRED_DIR)/final.def --platform $(PLATFORM_DIR) \
	    --settings flow/psb_slice.cfg.tcl --out $@ > $(UNREPAIRED_DIR)/logs/gds.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(UNREPAIRED_DIR)/logs/gds.log; exit 1; }
	@tail -n 3 $(UNREPAIRED_DIR)/logs/gds.log

# Sign-off configuration of the unrepaired layout: the slice's own, with its
# files taken from this folder. The synthesized netlist is shared.
$(UNREPAIRED_CONFIG): signoff/psb_slice.toml $(UNREPAIRED_DIR)/final.odb
	sed -e 's|^def *= *"build/psb_slice/final.def"|def   = "$(UNREPAIRED_DIR)/final.def"|' \
	    -e 's|^gds *= *"build/psb_slice/final.gds"|gds   = "$(UNREPAIRED_DIR)/final.gds"|' \
	    -e 's|^include .*|&\nname     = "psb_slice-unrepaired"|' \
	    -e '1i # Made by flow/backend.mk from $<, with the unrepaired layout' $< > $@.tmp
	@for key in def gds; do \
	    grep -q "^$$key *= *\"$(UNREPAIRED_DIR)/final.$$key\"" $@.tmp \
	        || { echo "$@: no $$key entry of the slice's configuration was replaced"; rm -f $@.tmp; exit 1; }; \
	done
	@mv $@.tmp $@

.PHONY: final-slice-unrepaired ir-slice-unrepaired

final-slice-unrepaired: $(UNREPAIRED_DIR)/final.odb $(UNREPAIRED_DIR)/final.gds

# The drop of the unrepaired slice is over the slice's limit, so this run is
# expected to fail the ir check.
ir-slice-unrepaired: views $(UNREPAIRED_CONFIG) $(UNREPAIRED_DIR)/final.gds
	signoff run $(UNREPAIRED_CONFIG) --only power,ir -j $(THREADS) --out $(UNREPAIRED_OUT)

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
STAGE_TOOLS_10_cts_top       := flow/corners.tcl flow/corners_top.tcl $(REPAIR_SETTINGS)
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

# ============================================================================
# Top before the IR repair
# ============================================================================

# The top with its M7 straps at 10.8 um everywhere, as in run R13, built from
# the same netlist in a folder of its own, for the repair's maps and listing.
TOP_UNREPAIRED_DIR    := $(BUILD)/kiskadee_psb_unrepaired
TOP_UNREPAIRED_CONFIG := $(TOP_UNREPAIRED_DIR)/kiskadee_psb_unrepaired.toml
TOP_UNREPAIRED_OUT    ?= $(BUILD)/signoff/kiskadee_psb-unrepaired

$(eval $(call unrepaired_stage,kiskadee_psb,1_floorplan,$(TOP_NETLIST),$(TOP_SDC),$(SLICE_VIEWS),flow/floorplan.tcl))
$(foreach stage,$(wordlist 2,9,$(LAYOUT_STAGES)),$(eval $(call unrepaired_stage,kiskadee_psb,$(stage),$(TOP_UNREPAIRED_DIR)/$(PREVIOUS_$(stage)).odb,$(TOP_SDC),$(SLICE_VIEWS),flow/$(patsubst $(firstword $(subst _, ,$(stage)))_%,%,$(stage)).tcl)))
$(foreach stage,$(TOP_BACKEND_STAGES),$(eval $(call unrepaired_stage,kiskadee_psb,$(stage),$(TOP_UNREPAIRED_DIR)/$(PREVIOUS_$(stage)).odb,$(TOP_SDC),$(TOP_VIEWS),flow/$(patsubst $(firstword $(subst _, ,$(stage)))_%,%,$(stage)).tcl)))

$(TOP_UNREPAIRED_DIR)/final.stamp: $(TOP_UNREPAIRED_DIR)/13_fill_top.odb $(TOP_VIEWS) FORCE
	@$(PYTHON) flow/settings.py sections flow/kiskadee_psb.cfg.tcl "Timing corners" "Clock tree" "Routing layers" \
	    > $(TOP_UNREPAIRED_DIR)/final.settings
	@$(STAMP) $@ $(TOP_UNREPAIRED_DIR)/13_fill_top.odb $(TOP_SDC) $(TOP_VIEWS) $(TOP_UNREPAIRED_DIR)/final.settings \
	    flow/final_top.tcl flow/corners.tcl flow/corners_top.tcl $(FLOW_COMMON) -- PLATFORM_DIR=$(PLATFORM_DIR) IR_REPAIR=0

$(TOP_UNREPAIRED_DIR)/final.odb: $(TOP_UNREPAIRED_DIR)/final.stamp
	$(call unrepaired_step,kiskadee_psb,final,flow/final_top.tcl,$(TOP_UNREPAIRED_DIR)/13_fill_top.odb,$(TOP_SDC))

$(TOP_UNREPAIRED_DIR)/final.def $(TOP_UNREPAIRED_DIR)/final.v $(TOP_UNREPAIRED_DIR)/final.spef: $(TOP_UNREPAIRED_DIR)/final.odb

$(TOP_UNREPAIRED_DIR)/final_gds.stamp: $(TOP_UNREPAIRED_DIR)/final.odb $(SLICE_DIR)/final.gds FORCE
	@$(STAMP) $@ $(TOP_UNREPAIRED_DIR)/final.def $(SLICE_ABSTRACT) $(SLICE_DIR)/final.gds flow/gds.py flow/settings.py \
	    flow/kiskadee_psb.cfg.tcl -- PLATFORM_DIR=$(PLATFORM_DIR) IR_REPAIR=0

$(TOP_UNREPAIRED_DIR)/final.gds: $(TOP_UNREPAIRED_DIR)/final_gds.stamp
	$(KLAYOUT_PYTHON) flow/gds.py --def $(TOP_UNREPAIRED_DIR)/final.def --platform $(PLATFORM_DIR) \
	    --settings flow/kiskadee_psb.cfg.tcl --block $(SLICE_ABSTRACT) $(SLICE_DIR)/final.gds \
	    --out $@ > $(TOP_UNREPAIRED_DIR)/logs/gds.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(TOP_UNREPAIRED_DIR)/logs/gds.log; exit 1; }

# Sign-off configuration of the unrepaired top: the top's own, with its
# layout taken from this folder
$(TOP_UNREPAIRED_CONFIG): signoff/kiskadee_psb.toml $(TOP_UNREPAIRED_DIR)/final.odb
	sed -e 's|^def *= *"build/kiskadee_psb/final.def"|def   = "$(TOP_UNREPAIRED_DIR)/final.def"|' \
	    -e 's|^gds *= *"build/kiskadee_psb/final.gds"|gds   = "$(TOP_UNREPAIRED_DIR)/final.gds"|' \
	    -e 's|^patience .*|&\nname     = "kiskadee_psb-unrepaired"|' \
	    -e '1i # Made by flow/backend.mk from $<, with the unrepaired layout' $< > $@.tmp
	@for key in def gds; do \
	    grep -q "^$$key *= *\"$(TOP_UNREPAIRED_DIR)/final.$$key\"" $@.tmp \
	        || { echo "$@: no $$key entry of the top's configuration was replaced"; rm -f $@.tmp; exit 1; }; \
	done
	@mv $@.tmp $@

.PHONY: final-top-unrepaired ir-top-unrepaired

final-top-unrepaired: $(TOP_UNREPAIRED_DIR)/final.odb $(TOP_UNREPAIRED_DIR)/final.gds

# The drop of the unrepaired top is over its limit, so this run is expected
# to fail the ir check.
ir-top-unrepaired: views $(TOP_UNREPAIRED_CONFIG) $(TOP_UNREPAIRED_DIR)/final.gds
	signoff run $(TOP_UNREPAIRED_CONFIG) --only power,ir -j $(THREADS) --out $(TOP_UNREPAIRED_OUT)
