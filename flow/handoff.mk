# ============================================================================
# handoff.mk    Hand-off views of both levels and their manifest
# ============================================================================

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_RUN ?= unrecorded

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

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------

# Each file lists as the folder's name, then the build file that it copies
SLICE_HANDOFF = psb_slice.lef:$(SLICE_ABSTRACT) \
                $(foreach corner,$(VIEW_CORNERS),psb_slice_$(corner).lib:$(SLICE_DIR)/psb_slice_$(corner).lib) \
                psb_slice.v:$(SLICE_DIR)/final.v psb_slice.spef:$(SLICE_DIR)/final.spef \
                psb_slice.odb:$(SLICE_DIR)/final.odb psb_slice.def:$(SLICE_DIR)/final.def \
                psb_slice.gds:$(SLICE_DIR)/final.gds \
                psb_slice.func.sdc:constraints/psb_slice.func.sdc psb_slice.shift.sdc:constraints/psb_slice.shift.sdc

TOP_HANDOFF   = kiskadee_psb.lef:$(TOP_DIR)/kiskadee_psb.lef \
                $(foreach corner,$(VIEW_CORNERS),kiskadee_psb_$(corner).lib:$(TOP_DIR)/kiskadee_psb_$(corner).lib) \
                kiskadee_psb.v:$(TOP_DIR)/final.v kiskadee_psb.spef:$(TOP_DIR)/final.spef \
                kiskadee_psb.odb:$(TOP_DIR)/final.odb kiskadee_psb.def:$(TOP_DIR)/final.def \
                kiskadee_psb.gds:$(TOP_DIR)/final.gds \
                kiskadee_psb.func.sdc:constraints/kiskadee_psb.func.sdc \
                kiskadee_psb.shift.sdc:constraints/kiskadee_psb.shift.sdc

.PHONY: handoff
handoff: final-slice gds-slice views-slice final-top gds-top views-top
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/psb_slice $(HANDOFF_DIR)/kiskadee_psb
	@for item in $(SLICE_HANDOFF); do cp $${item#*:} $(HANDOFF_DIR)/psb_slice/$${item%%:*} || exit 1; done
	@for item in $(TOP_HANDOFF); do cp $${item#*:} $(HANDOFF_DIR)/kiskadee_psb/$${item%%:*} || exit 1; done
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --run $(HANDOFF_RUN) \
	    --slice $(SLICE_HANDOFF) --top $(TOP_HANDOFF)
