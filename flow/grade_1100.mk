# ============================================================================
# grade_1100.mk    The 1.1 GHz grade, sources to sign-off
# ============================================================================

# The grade is release 1.1's RTL and bench, implemented anew at a 0.909 ns
# core clock. Everything it builds lies under its own root, in folders named
# after the levels, so that the layout scripts find the slice's views there.
# Its settings files source the release's and change only what they list,
# and the release's own files and stages are never touched.
# A variant of the grade (release 2.1, GRADE_VARIANT=spare, and release
# 2.0.1, GRADE_VARIANT=alloc) is built by the same rules under a root, level
# names, settings and sign-off names that carry its suffix. Release 2.1
# shares the grade's patched sources. Release 2.0.1 has its own, the
# grade's with the fill allocation patches applied.
GRADE_VARIANT   ?=
GRADE_SUFFIX    := $(if $(GRADE_VARIANT),_$(GRADE_VARIANT))
GRADE_NAME      := 1100$(GRADE_SUFFIX)
GRADE_ROOT      := $(BUILD)/grade_$(GRADE_NAME)
GRADE_BASE_ROOT := $(BUILD)/grade_1100
GRADE_BASE_SRC  := $(GRADE_BASE_ROOT)/src
GRADE_SRC_ROOT  := $(if $(filter alloc,$(GRADE_VARIANT)),$(GRADE_ROOT),$(GRADE_BASE_ROOT))
GRADE_SRC       := $(GRADE_SRC_ROOT)/src
GRADE_PATCHES   := eco/rtl.patch eco/bench.patch eco/model.patch grade_1100/bench.patch grade_1100/clock.patch
ALLOC_PATCHES   := eco/fill_alloc.patch eco/fill_alloc_bench.patch
GRADE_DESIGN    := designs/kiskadee_psb_$(if $(filter alloc,$(GRADE_VARIANT)),$(GRADE_NAME),1100).json
GRADE_SLICE_DIR := $(GRADE_ROOT)/psb_slice
GRADE_TOP_DIR   := $(GRADE_ROOT)/kiskadee_psb
GRADE_SLICE_SDC := constraints/psb_slice_1100.func.sdc
GRADE_TOP_SDC   := constraints/kiskadee_psb_1100.func.sdc
GRADE_PERIOD    := 0.909
GRADE_SIGNOFF   := $(BUILD)/signoff

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# rtl/ and tb/ with release 1.1's patches, then the grade's bench patch
$(GRADE_BASE_ROOT)/src.stamp: FORCE
	@mkdir -p $(GRADE_BASE_ROOT)
	@$(STAMP) $@ $(ECO_BASE) $(GRADE_PATCHES)

$(GRADE_BASE_SRC)/done: $(GRADE_BASE_ROOT)/src.stamp
	rm -rf $(GRADE_BASE_SRC)
	mkdir -p $(GRADE_BASE_SRC)
	cp -r rtl tb $(GRADE_BASE_SRC)/
	@for patch in $(GRADE_PATCHES); do \
	    echo "grade: applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch -s -d $(GRADE_BASE_SRC) < $$patch || { echo "grade: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

# Release 2.0.1: a copy of the grade's sources with the fill allocation
# patches, the RTL's and the bench's
ifeq ($(GRADE_VARIANT),alloc)
$(GRADE_SRC_ROOT)/src.stamp: FORCE
	@mkdir -p $(GRADE_SRC_ROOT)
	@$(STAMP) $@ $(ECO_BASE) $(GRADE_PATCHES) $(ALLOC_PATCHES)

$(GRADE_SRC)/done: $(GRADE_SRC_ROOT)/src.stamp $(GRADE_BASE_SRC)/done
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(GRADE_BASE_SRC)/rtl $(GRADE_BASE_SRC)/tb $(GRADE_SRC)/
	@for patch in $(ALLOC_PATCHES); do \
	    echo "grade: applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch -s -d $(GRADE_SRC) < $$patch || { echo "grade: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
endif

GRADE_SLICE_RTL = $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(SLICE_RTL))
GRADE_TOP_RTL   = $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(TOP_RTL))

.PHONY: grade-sources grade-bench
grade-sources: $(GRADE_SRC)/done

# The bench's twelve runs at the grade's period
grade-bench: grade-sources $(GRADE_ROOT)/bench/runs.txt
	$(MAKE) --no-print-directory bench BENCH_DESIGN=$(GRADE_DESIGN) \
	    BENCH_BUILD=$(GRADE_ROOT)/bench BENCH_RUNS=$(GRADE_ROOT)/bench/runs.txt BENCH_PERIOD=$(GRADE_PERIOD)

$(GRADE_ROOT)/bench/runs.txt: $(GRADE_DESIGN)
	@mkdir -p $(@D)
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('$<'))['bench']['plusargs']))" > $@

# ----------------------------------------------------------------------------
# Synthesis at the grade's period
# ----------------------------------------------------------------------------

$(GRADE_SLICE_DIR)/synth.stamp: $(GRADE_SRC)/done FORCE
	@mkdir -p $(GRADE_SLICE_DIR)
	@$(STAMP) $@ $(GRADE_SLICE_RTL) $(SYNTH_SCRIPT) $(GRADE_SLICE_SDC)

$(GRADE_SLICE_DIR)/synth.v: $(GRADE_SLICE_DIR)/synth.stamp
	$(call synthesize,psb_slice,$(GRADE_SLICE_DIR)/synth,$@,$(GRADE_SLICE_SDC),,,,$(GRADE_SLICE_RTL))

# The top is synthesized against the grade slice's slow view
$(GRADE_TOP_DIR)/synth.stamp: $(GRADE_SRC)/done $(GRADE_SLICE_DIR)/psb_slice_SS.lib FORCE
	@mkdir -p $(GRADE_TOP_DIR)
	@$(STAMP) $@ $(GRADE_TOP_RTL) $(SYNTH_SCRIPT) $(GRADE_TOP_SDC) $(GRADE_SLICE_DIR)/psb_slice_SS.lib

$(GRADE_TOP_DIR)/synth.v: $(GRADE_TOP_DIR)/synth.stamp
	$(call synthesize,kiskadee_psb,$(GRADE_TOP_DIR)/synth,$@,$(GRADE_TOP_SDC),,views=$(GRADE_SLICE_DIR)/psb_slice_SS.lib,--blackbox psb_slice,$(GRADE_TOP_RTL))

.PHONY: synth-slice-1100 synth-top-1100
synth-slice-1100: $(GRADE_SLICE_DIR)/synth.v
synth-top-1100:   $(GRADE_TOP_DIR)/synth.v

# ----------------------------------------------------------------------------
# Layout stage template
# ----------------------------------------------------------------------------

# $(call grade_step,LEVEL,DIR,NAME,SCRIPT,INPUT,SDC,MORE VARIABLES)
define grade_step
	@echo "layout: $(1) 1100 $(3)"
	@mkdir -p $(2)/logs
	@start=$$(date +%s); \
	LEVEL=$(1)_$(GRADE_NAME) LEVEL_DIR=$(2) BUILD_ROOT=$(GRADE_ROOT) FLOW_DIR=flow \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) PYTHON=$(PYTHON) \
	STAGE_INPUT=$(5) SDC_FILE=$(6) $(7) \
	$(PNR) -no_init -threads $(FLOW_THREADS) -exit $(4) \
	    > $(2)/logs/$(3).log 2>&1 \
	    || { rm -f $@; tail -n 40 $(2)/logs/$(3).log; echo "layout: $(1) 1100 $(3) failed"; exit 1; }; \
	echo "layout: $(1) 1100 $(3) done in $$(( $$(date +%s) - start )) s"
endef

# Both settings files are stamped whole, so a change to either redoes the
# grade's stages from the first that reads it.
GRADE_SETTINGS_psb_slice    := flow/psb_slice.cfg.tcl flow/psb_slice_1100.cfg.tcl \
                               $(if $(GRADE_VARIANT),flow/psb_slice_$(GRADE_NAME).cfg.tcl)
GRADE_SETTINGS_kiskadee_psb := flow/kiskadee_psb.cfg.tcl flow/kiskadee_psb_1100.cfg.tcl flow/grid_top_1100.tcl \
                               $(if $(GRADE_VARIANT),flow/kiskadee_psb_$(GRADE_NAME).cfg.tcl)

# A variant's own step after a stage, in the stage's recipe and stamp:
# release 2.1 places its spare clusters on the power grid's database,
# sizes the slice's clock root for the tree's insertion goal, and opens the
# top's areas kept free of logic to fill once the top is routed. The spare
# step runs the scan swap and global placement stages as a trial, with the
# router's command in PLACE_COMMAND.
GRADE_AFTER_SCRIPT_5_grid := $(if $(filter spare,$(GRADE_VARIANT)),flow/spares.tcl)
GRADE_AFTER_TOOLS_5_grid  := $(if $(filter spare,$(GRADE_VARIANT)),flow/spares.tcl flow/spare_sites.py \
                             flow/scan_swap.tcl flow/gplace.tcl)
GRADE_AFTER_SCRIPT_10_cts := $(if $(filter spare,$(GRADE_VARIANT)),flow/tree_trim.tcl)
GRADE_AFTER_TOOLS_10_cts  := $(if $(filter spare,$(GRADE_VARIANT)),flow/tree_trim.tcl)
GRADE_AFTER_SCRIPT_12_route_top := $(if $(filter spare,$(GRADE_VARIANT)),flow/spares_route.tcl)
GRADE_AFTER_TOOLS_12_route_top  := $(if $(filter spare,$(GRADE_VARIANT)),flow/spares_route.tcl)

# Release 2.0.1 delays its top's NoC tree to release 2.0's insertion once
# the tree is built, since the die balances its NoC registers to it.
GRADE_AFTER_SCRIPT_10_cts_top := $(if $(filter alloc,$(GRADE_VARIANT)),flow/noc_tree_trim.tcl)
GRADE_AFTER_TOOLS_10_cts_top  := $(if $(filter alloc,$(GRADE_VARIANT)),flow/noc_tree_trim.tcl)

# The top's stages up to its routed and extracted database lie in a folder
# of their own. Its hold repair then writes the top's final folder.
GRADE_TOP_ROUTE_DIR := $(GRADE_ROOT)/kiskadee_psb_route
GRADE_DIR_psb_slice    := $(GRADE_SLICE_DIR)
GRADE_DIR_kiskadee_psb := $(GRADE_TOP_ROUTE_DIR)

# $(1) level, $(2) stage, $(3) database or netlist it starts from,
# $(4) constraints, $(5) files that the level adds, $(6) flow script
define grade_stage
$(GRADE_DIR_$(1))/$(2).stamp: $(3) $(5) FORCE
	@mkdir -p $(GRADE_DIR_$(1))/logs
	@$(STAMP) $$@ $(3) $(4) $(5) $(GRADE_SETTINGS_$(1)) $(6) $(FLOW_COMMON) $(STAGE_TOOLS_$(2)) \
	    $(GRADE_AFTER_TOOLS_$(2)) -- PLATFORM_DIR=$(PLATFORM_DIR)

$(GRADE_DIR_$(1))/$(2).odb: $(GRADE_DIR_$(1))/$(2).stamp
	$$(call grade_step,$(1),$(GRADE_DIR_$(1)),$(2),$(6),$(3),$(4))
	$(if $(GRADE_AFTER_SCRIPT_$(2)),$$(call grade_step,$(1),$(GRADE_DIR_$(1)),$(2)_$(basename $(notdir $(GRADE_AFTER_SCRIPT_$(2)))),$(GRADE_AFTER_SCRIPT_$(2)),$(3),$(4),PLACE_COMMAND=$(PNR)))
endef

grade_script = flow/$(patsubst $(firstword $(subst _, ,$(1)))_%,%,$(1)).tcl

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

GRADE_SLICE_STAGES := $(LAYOUT_STAGES) 10_cts 11_groute 13_fill

$(eval $(call grade_stage,psb_slice,1_floorplan,$(GRADE_SLICE_DIR)/synth.v,$(GRADE_SLICE_SDC),,flow/floorplan.tcl))
$(foreach stage,$(wordlist 2,$(words $(GRADE_SLICE_STAGES)),$(GRADE_SLICE_STAGES)),$(eval $(call grade_stage,psb_slice,$(stage),$(GRADE_SLICE_DIR)/$(PREVIOUS_$(stage)).odb,$(GRADE_SLICE_SDC),,$(call grade_script,$(stage)))))

# Detailed route and the hold ECO in one recipe, as in the release
$(GRADE_SLICE_DIR)/12_route.stamp: $(GRADE_SLICE_DIR)/11_groute.odb FORCE
	@mkdir -p $(GRADE_SLICE_DIR)/logs
	@$(STAMP) $@ $(GRADE_SLICE_DIR)/11_groute.odb $(GRADE_SLICE_SDC) $(GRADE_SETTINGS_psb_slice) flow/route.tcl \
	    $(FLOW_COMMON) $(STAGE_TOOLS_12_route) -- PLATFORM_DIR=$(PLATFORM_DIR)

$(GRADE_SLICE_DIR)/12_route.odb: $(GRADE_SLICE_DIR)/12_route.stamp
	$(call grade_step,psb_slice,$(GRADE_SLICE_DIR),12_route,flow/route.tcl,$(GRADE_SLICE_DIR)/11_groute.odb,$(GRADE_SLICE_SDC))
	$(call grade_step,psb_slice,$(GRADE_SLICE_DIR),12_eco,flow/eco.tcl,$(GRADE_SLICE_DIR)/12_route.odb,$(GRADE_SLICE_SDC))

$(GRADE_SLICE_DIR)/final.stamp: $(GRADE_SLICE_DIR)/13_fill.odb FORCE
	@$(STAMP) $@ $(GRADE_SLICE_DIR)/13_fill.odb $(GRADE_SLICE_SDC) $(GRADE_SETTINGS_psb_slice) flow/final.tcl \
	    flow/corners.tcl $(FLOW_COMMON) -- PLATFORM_DIR=$(PLATFORM_DIR)

$(GRADE_SLICE_DIR)/final.odb: $(GRADE_SLICE_DIR)/final.stamp
	$(call grade_step,psb_slice,$(GRADE_SLICE_DIR),final,flow/final.tcl,$(GRADE_SLICE_DIR)/13_fill.odb,$(GRADE_SLICE_SDC))

$(GRADE_SLICE_DIR)/final.def $(GRADE_SLICE_DIR)/final.v $(GRADE_SLICE_DIR)/final.spef: $(GRADE_SLICE_DIR)/final.odb

$(GRADE_SLICE_DIR)/final_gds.stamp: $(GRADE_SLICE_DIR)/final.odb FORCE
	@$(STAMP) $@ $(GRADE_SLICE_DIR)/final.def flow/gds.py flow/settings.py $(GRADE_SETTINGS_psb_slice) \
	    -- PLATFORM_DIR=$(PLATFORM_DIR)

$(GRADE_SLICE_DIR)/final.gds: $(GRADE_SLICE_DIR)/final_gds.stamp
	$(KLAYOUT_PYTHON) flow/gds.py --def $(GRADE_SLICE_DIR)/final.def --platform $(PLATFORM_DIR) \
	    --settings flow/psb_slice_$(GRADE_NAME).cfg.tcl --out $@ > $(GRADE_SLICE_DIR)/logs/gds.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(GRADE_SLICE_DIR)/logs/gds.log; exit 1; }
	@tail -n 3 $(GRADE_SLICE_DIR)/logs/gds.log

# Views for the top, each in a session of its own
$(GRADE_SLICE_DIR)/views_%.stamp: $(GRADE_SLICE_DIR)/final.odb FORCE
	@$(STAMP) $@ $(GRADE_SLICE_DIR)/final.odb $(GRADE_SLICE_DIR)/final.spef $(GRADE_SLICE_SDC) flow/views.tcl \
	    flow/corners.tcl $(FLOW_COMMON) -- PLATFORM_DIR=$(PLATFORM_DIR) VIEW=$*

$(GRADE_SLICE_DIR)/psb_slice_%.lib: $(GRADE_SLICE_DIR)/views_%.stamp
	$(call grade_step,psb_slice,$(GRADE_SLICE_DIR),views_$*,flow/views.tcl,,$(GRADE_SLICE_SDC),VIEW=$*)

$(GRADE_SLICE_DIR)/psb_slice.lef: $(GRADE_SLICE_DIR)/views_abstract.stamp
	$(call grade_step,psb_slice,$(GRADE_SLICE_DIR),views_abstract,flow/views.tcl,,$(GRADE_SLICE_SDC),VIEW=abstract)

.PRECIOUS: $(GRADE_SLICE_DIR)/views_%.stamp $(GRADE_SLICE_DIR)/psb_slice_%.lib

GRADE_SLICE_VIEWS := $(GRADE_SLICE_DIR)/psb_slice.lef $(foreach corner,$(VIEW_CORNERS),$(GRADE_SLICE_DIR)/psb_slice_$(corner).lib)

$(GRADE_SLICE_DIR)/reports/final.png: $(GRADE_SLICE_DIR)/final.odb scripts/layout_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEVEL_DIR=$(GRADE_SLICE_DIR) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_ROOT=$(GRADE_ROOT) \
	LAYOUT_DEF=$(GRADE_SLICE_DIR)/final.def PICTURE=$@ \
	$(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit scripts/layout_picture.tcl \
	    > $(GRADE_SLICE_DIR)/logs/final_picture.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(GRADE_SLICE_DIR)/logs/final_picture.log; exit 1; }

# Floorplan and scan targets of the placed slice
$(GRADE_SLICE_DIR)/reports/check_floorplan.txt: $(GRADE_SLICE_DIR)/9_dplace.odb scripts/check_floorplan.py $(GRADE_SETTINGS_psb_slice)
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_floorplan.py --settings flow/psb_slice_$(GRADE_NAME).cfg.tcl --level-dir $(GRADE_SLICE_DIR) \
	    --def $(GRADE_SLICE_DIR)/9_dplace.def --platform $(PLATFORM_DIR) > $@.tmp \
	    || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@cat $@

.PHONY: place-slice-1100 cts-slice-1100 final-slice-1100 gds-slice-1100 views-slice-1100 check-slice-1100
check-slice-1100: $(GRADE_SLICE_DIR)/reports/check_floorplan.txt
place-slice-1100: $(GRADE_SLICE_DIR)/9_dplace.odb
cts-slice-1100:   $(GRADE_SLICE_DIR)/10_cts.odb
final-slice-1100: $(GRADE_SLICE_DIR)/final.odb $(GRADE_SLICE_DIR)/reports/final.png
gds-slice-1100:   $(GRADE_SLICE_DIR)/final.gds
views-slice-1100: $(GRADE_SLICE_VIEWS)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

GRADE_TOP_PLACE_VIEWS := $(GRADE_SLICE_DIR)/psb_slice.lef $(GRADE_SLICE_DIR)/psb_slice_SS.lib

$(eval $(call grade_stage,kiskadee_psb,1_floorplan,$(GRADE_TOP_DIR)/synth.v,$(GRADE_TOP_SDC),$(GRADE_TOP_PLACE_VIEWS),flow/floorplan.tcl))
$(foreach stage,$(wordlist 2,9,$(LAYOUT_STAGES)),$(eval $(call grade_stage,kiskadee_psb,$(stage),$(GRADE_TOP_ROUTE_DIR)/$(PREVIOUS_$(stage)).odb,$(GRADE_TOP_SDC),$(GRADE_TOP_PLACE_VIEWS),$(call grade_script,$(stage)))))
$(foreach stage,$(TOP_BACKEND_STAGES),$(eval $(call grade_stage,kiskadee_psb,$(stage),$(GRADE_TOP_ROUTE_DIR)/$(PREVIOUS_$(stage)).odb,$(GRADE_TOP_SDC),$(GRADE_SLICE_VIEWS),$(call grade_script,$(stage)))))

# Routed database and parasitics before the hold repair
$(GRADE_TOP_ROUTE_DIR)/final.stamp: $(GRADE_TOP_ROUTE_DIR)/13_fill_top.odb $(GRADE_SLICE_VIEWS) FORCE
	@$(STAMP) $@ $(GRADE_TOP_ROUTE_DIR)/13_fill_top.odb $(GRADE_TOP_SDC) $(GRADE_SLICE_VIEWS) \
	    $(GRADE_SETTINGS_kiskadee_psb) flow/final_top.tcl flow/corners.tcl flow/corners_top.tcl $(FLOW_COMMON) \
	    -- PLATFORM_DIR=$(PLATFORM_DIR)

$(GRADE_TOP_ROUTE_DIR)/final.odb: $(GRADE_TOP_ROUTE_DIR)/final.stamp
	$(call grade_step,kiskadee_psb,$(GRADE_TOP_ROUTE_DIR),final,flow/final_top.tcl,$(GRADE_TOP_ROUTE_DIR)/13_fill_top.odb,$(GRADE_TOP_SDC))

$(GRADE_TOP_ROUTE_DIR)/final.spef: $(GRADE_TOP_ROUTE_DIR)/final.odb

# ----------------------------------------------------------------------------
# Top hold repair on the routed database
# ----------------------------------------------------------------------------

# The tree's repair takes hold to the flow's margin at every corner. The
# ends still under 10 ps at FF after route get delay cells on their data
# side, in filler sites, with release 1.1's hold stage and its settings
# (goal, margin over sign-off's reading, cell and step), in each mode,
# unless setup has no room for them.
GRADE_HOLD_TOOLS = flow/eco_hold.tcl flow/eco_hold_ends.tcl flow/eco_place.tcl flow/kiskadee_psb_eco.cfg.tcl \
                   flow/corners.tcl flow/corners_top.tcl $(FLOW_COMMON) $(GRADE_SETTINGS_kiskadee_psb)
GRADE_HOLD_SDC_func  := $(GRADE_TOP_SDC)
GRADE_HOLD_SDC_shift := constraints/kiskadee_psb.shift.sdc

$(GRADE_TOP_DIR)/reports/hold_%.stamp: $(GRADE_TOP_ROUTE_DIR)/final.odb FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(GRADE_TOP_ROUTE_DIR)/final.odb $(GRADE_TOP_ROUTE_DIR)/final.spef $(GRADE_HOLD_SDC_$*) \
	    $(GRADE_SLICE_VIEWS) $(GRADE_HOLD_TOOLS) -- PLATFORM_DIR=$(PLATFORM_DIR)

$(GRADE_TOP_DIR)/reports/hold_%.txt: $(GRADE_TOP_DIR)/reports/hold_%.stamp
	$(call grade_step,kiskadee_psb,$(GRADE_TOP_DIR),hold_ends_$*,flow/eco_hold_ends.tcl,,$(GRADE_HOLD_SDC_$*),ECO_HOLD_DB=$(GRADE_TOP_ROUTE_DIR)/final.odb ECO_HOLD_SPEF=$(GRADE_TOP_ROUTE_DIR)/final.spef ECO_HOLD_LIST=$@)
	@grep "^hold ends" $(GRADE_TOP_DIR)/logs/hold_ends_$*.log

.PRECIOUS: $(GRADE_TOP_DIR)/reports/hold_%.stamp $(GRADE_TOP_DIR)/reports/hold_%.txt

GRADE_HOLD_ENDS  = $(GRADE_TOP_DIR)/reports/hold_func.txt $(GRADE_TOP_DIR)/reports/hold_shift.txt
GRADE_HOLD_LISTS = $(GRADE_HOLD_ENDS:.txt=.kept.txt)

# Ends whose functional setup at SS has no room for their delay cells are
# left out, and listed in hold_left_out.txt
$(GRADE_TOP_DIR)/reports/hold_filter.stamp: $(GRADE_HOLD_ENDS) FORCE
	@$(STAMP) $@ $(GRADE_TOP_ROUTE_DIR)/final.odb $(GRADE_TOP_ROUTE_DIR)/final.spef $(GRADE_HOLD_ENDS) \
	    $(GRADE_TOP_SDC) $(GRADE_SLICE_VIEWS) flow/hold_filter_1100.tcl $(GRADE_HOLD_TOOLS) -- PLATFORM_DIR=$(PLATFORM_DIR)

$(GRADE_HOLD_LISTS) &: $(GRADE_TOP_DIR)/reports/hold_filter.stamp
	$(call grade_step,kiskadee_psb,$(GRADE_TOP_DIR),hold_filter,flow/hold_filter_1100.tcl,,$(GRADE_TOP_SDC),ECO_HOLD_DB=$(GRADE_TOP_ROUTE_DIR)/final.odb ECO_HOLD_SPEF=$(GRADE_TOP_ROUTE_DIR)/final.spef HOLD_FILTER_LISTS="$(foreach list,$(GRADE_HOLD_ENDS),$(list) $(list:.txt=.kept.txt))" HOLD_FILTER_REPORT=$(GRADE_TOP_DIR)/reports/hold_left_out.txt)
	@grep "^hold filter" $(GRADE_TOP_DIR)/logs/hold_filter.log

# Saved under the fill stage's name, which the final stage reads
$(GRADE_TOP_DIR)/13_fill_top.stamp: $(GRADE_HOLD_LISTS) FORCE
	@$(STAMP) $@ $(GRADE_TOP_ROUTE_DIR)/final.odb $(GRADE_TOP_ROUTE_DIR)/final.spef $(GRADE_HOLD_LISTS) \
	    $(GRADE_TOP_SDC) $(GRADE_SLICE_VIEWS) $(GRADE_HOLD_TOOLS) -- PLATFORM_DIR=$(PLATFORM_DIR)

$(GRADE_TOP_DIR)/13_fill_top.odb: $(GRADE_TOP_DIR)/13_fill_top.stamp
	$(call grade_step,kiskadee_psb,$(GRADE_TOP_DIR),hold,flow/eco_hold.tcl,,$(GRADE_TOP_SDC),ECO_HOLD_DB=$(GRADE_TOP_ROUTE_DIR)/final.odb ECO_HOLD_SPEF=$(GRADE_TOP_ROUTE_DIR)/final.spef ECO_HOLD_LISTS="$(GRADE_HOLD_LISTS)")

# Final database and parasitics of the grade's top, and its scan records
$(GRADE_TOP_DIR)/final.stamp: $(GRADE_TOP_DIR)/13_fill_top.odb FORCE
	@$(STAMP) $@ $(GRADE_TOP_DIR)/13_fill_top.odb $(GRADE_TOP_SDC) $(GRADE_SLICE_VIEWS) $(GRADE_SETTINGS_kiskadee_psb) \
	    flow/final_top.tcl flow/corners.tcl flow/corners_top.tcl $(FLOW_COMMON) -- PLATFORM_DIR=$(PLATFORM_DIR)

$(GRADE_TOP_DIR)/final.odb: $(GRADE_TOP_DIR)/final.stamp
	$(call grade_step,kiskadee_psb,$(GRADE_TOP_DIR),final,flow/final_top.tcl,$(GRADE_TOP_DIR)/13_fill_top.odb,$(GRADE_TOP_SDC))
	cp $(GRADE_TOP_ROUTE_DIR)/chains.json $(GRADE_TOP_ROUTE_DIR)/scan_ports.tsv $(GRADE_TOP_DIR)/

$(GRADE_TOP_DIR)/final.def $(GRADE_TOP_DIR)/final.v $(GRADE_TOP_DIR)/final.spef: $(GRADE_TOP_DIR)/final.odb

$(GRADE_TOP_DIR)/final_gds.stamp: $(GRADE_TOP_DIR)/final.odb $(GRADE_SLICE_DIR)/final.gds FORCE
	@$(STAMP) $@ $(GRADE_TOP_DIR)/final.def $(GRADE_SLICE_DIR)/psb_slice.lef $(GRADE_SLICE_DIR)/final.gds \
	    flow/gds.py flow/settings.py $(GRADE_SETTINGS_kiskadee_psb) -- PLATFORM_DIR=$(PLATFORM_DIR)

$(GRADE_TOP_DIR)/final.gds: $(GRADE_TOP_DIR)/final_gds.stamp
	$(KLAYOUT_PYTHON) flow/gds.py --def $(GRADE_TOP_DIR)/final.def --platform $(PLATFORM_DIR) \
	    --settings flow/kiskadee_psb_$(GRADE_NAME).cfg.tcl --block $(GRADE_SLICE_DIR)/psb_slice.lef $(GRADE_SLICE_DIR)/final.gds \
	    --out $@ > $(GRADE_TOP_DIR)/logs/gds.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(GRADE_TOP_DIR)/logs/gds.log; exit 1; }
	@tail -n 3 $(GRADE_TOP_DIR)/logs/gds.log

$(GRADE_TOP_DIR)/reports/final.png: $(GRADE_TOP_DIR)/final.odb scripts/layout_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEVEL_DIR=$(GRADE_TOP_DIR) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_ROOT=$(GRADE_ROOT) \
	LAYOUT_DEF=$(GRADE_TOP_DIR)/final.def PICTURE=$@ \
	$(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit scripts/layout_picture.tcl \
	    > $(GRADE_TOP_DIR)/logs/final_picture.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(GRADE_TOP_DIR)/logs/final_picture.log; exit 1; }

# Abstract and timing views for the die, one corner a session
$(GRADE_TOP_DIR)/views_%.stamp: $(GRADE_TOP_DIR)/final.odb FORCE
	@$(STAMP) $@ $(GRADE_TOP_DIR)/final.odb $(GRADE_TOP_DIR)/final.spef $(GRADE_TOP_SDC) $(GRADE_SLICE_VIEWS) \
	    flow/views.tcl flow/corners.tcl $(FLOW_COMMON) -- PLATFORM_DIR=$(PLATFORM_DIR) VIEW=$*

$(GRADE_TOP_DIR)/kiskadee_psb_%.lib: $(GRADE_TOP_DIR)/views_%.stamp
	$(call grade_step,kiskadee_psb,$(GRADE_TOP_DIR),views_$*,flow/views.tcl,,$(GRADE_TOP_SDC),VIEW=$*)

$(GRADE_TOP_DIR)/kiskadee_psb.lef: $(GRADE_TOP_DIR)/views_abstract.stamp
	$(call grade_step,kiskadee_psb,$(GRADE_TOP_DIR),views_abstract,flow/views.tcl,,$(GRADE_TOP_SDC),VIEW=abstract)

.PRECIOUS: $(GRADE_TOP_DIR)/views_%.stamp $(GRADE_TOP_DIR)/kiskadee_psb_%.lib

.PHONY: place-top-1100 cts-top-1100 groute-top-1100 route-top-1100 final-top-1100 gds-top-1100 views-top-1100
place-top-1100:  $(GRADE_TOP_ROUTE_DIR)/9_dplace.odb
cts-top-1100:    $(GRADE_TOP_ROUTE_DIR)/10_cts_top.odb
groute-top-1100: $(GRADE_TOP_ROUTE_DIR)/11_groute_top.odb
route-top-1100:  $(GRADE_TOP_ROUTE_DIR)/final.odb
final-top-1100:  $(GRADE_TOP_DIR)/final.odb $(GRADE_TOP_DIR)/reports/final.png
gds-top-1100:    $(GRADE_TOP_DIR)/final.gds
views-top-1100:  $(GRADE_TOP_DIR)/kiskadee_psb.lef $(foreach corner,$(VIEW_CORNERS),$(GRADE_TOP_DIR)/kiskadee_psb_$(corner).lib)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Both levels to GDS, the slice signed off before the top, then the slice
# fed at the top's M7 vias, the drop maps and the own checks, which run
# whatever the top's verdict. make fails if any sign-off or check does.
.PHONY: signoff-1100
signoff-1100: views grade-sources final-slice-1100 gds-slice-1100 views-slice-1100
	signoff run signoff/psb_slice_$(GRADE_NAME).toml $(SIGNOFF_FLAGS)
	$(MAKE) final-top-1100 gds-top-1100 views-top-1100
	status=0; signoff run signoff/kiskadee_psb_$(GRADE_NAME).toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) ir-feed-slice-1100 || status=1; \
	$(MAKE) ir-maps-1100 || status=1; \
	$(MAKE) -k grade-own-checks || status=1; exit $$status

# ----------------------------------------------------------------------------
# Drop maps
# ----------------------------------------------------------------------------

# Each level's map from its own sign-off run, on release 1.0's colour
# scales, with the grade's limits marked. The top's grid has its third M7
# set from the first build on, so its map is also the map before any repair.
.PHONY: ir-maps-1100
ir-maps-1100:
	@mkdir -p $(GRADE_ROOT)/reports
	@for net in VDD VSS; do \
	    $(IR_MAP) $(GRADE_SIGNOFF)/psb_slice_$(GRADE_NAME)/ir/$$net.voltage.csv --def $(GRADE_SLICE_DIR)/final.def \
	        --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --net $$net --scale $(SLICE_MAP_SCALE) --limit 0.3 \
	        --run slice_$(GRADE_NAME)_ir --out $(GRADE_ROOT)/reports/slice_$(GRADE_NAME)_ir_$$net.png || exit 1; \
	    $(IR_MAP) $(GRADE_SIGNOFF)/kiskadee_psb_$(GRADE_NAME)/ir/$$net.voltage.csv --def $(GRADE_TOP_DIR)/final.def \
	        --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef --net $$net --scale $(TOP_MAP_SCALE) --limit 2.1 \
	        --run top_$(GRADE_NAME)_ir --out $(GRADE_ROOT)/reports/top_$(GRADE_NAME)_ir_$$net.png || exit 1; \
	done

# Supply wiring and clock buffers of the grade's top against release 1.1's,
# which lists the grade's third M7 set over the west leg
GRADE_LISTING       = runs/r33_top_1100_listing.txt
GRADE_LISTING_WORDS = --before $(ECO_TOP_DIR)/final.def --after $(GRADE_TOP_DIR)/final.def --lef $(TECH_LEF) \
                      --title "r33_top_1100_listing.txt    Supply wiring and clock buffers, grade against release 1.1"

.PHONY: repair-listing-1100 repair-listing-1100-check
repair-listing-1100:
	$(REPAIR_LISTING) $(GRADE_LISTING_WORDS) --out $(GRADE_LISTING)

repair-listing-1100-check:
	$(REPAIR_LISTING) $(GRADE_LISTING_WORDS) --check $(GRADE_LISTING)


# ----------------------------------------------------------------------------
# Release 2.1
# ----------------------------------------------------------------------------

# Release 2.1 is the grade laid out again with ECO spare cells. Each of its
# targets is the grade's with -spare appended, made by the rules above under
# the variant's names: make signoff-1100-spare, final-slice-1100-spare.
.PHONY: grade-own-checks-spare
%-1100-spare:
	$(MAKE) --no-print-directory $*-1100 GRADE_VARIANT=spare

grade-own-checks-spare:
	$(MAKE) --no-print-directory grade-own-checks GRADE_VARIANT=spare

# ----------------------------------------------------------------------------
# Release 2.0.1
# ----------------------------------------------------------------------------

# Release 2.0.1 is the grade with its fill allocation mended, laid out again
# under the variant's names in the same way: make signoff-1100-alloc,
# final-top-1100-alloc.
.PHONY: grade-own-checks-alloc
%-1100-alloc:
	$(MAKE) --no-print-directory $*-1100 GRADE_VARIANT=alloc

grade-own-checks-alloc:
	$(MAKE) --no-print-directory grade-own-checks GRADE_VARIANT=alloc
