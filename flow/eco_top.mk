# ============================================================================
# eco_top.mk    Release 1.1 source identifier ECO on the routed top
# ============================================================================

ECO_BUILD   := $(BUILD)/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch eco/model.patch
ECO_DESIGN  := designs/kiskadee_psb_eco.json

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The frozen RTL and bench stay as release 1.0 has them. The ECO's sources
# are copies of rtl/ and tb/ with the patches applied in order.
ECO_BASE = $(sort $(wildcard rtl/*/*.sv) $(wildcard tb/*.sv) $(wildcard tb/*/*.sv) $(wildcard tb/*/*.v))

$(ECO_BUILD)/src.stamp: FORCE
	@mkdir -p $(ECO_BUILD)
	@$(STAMP) $@ $(ECO_BASE) $(wildcard $(ECO_PATCHES))

$(ECO_SRC)/done: $(ECO_BUILD)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    [ -s $$patch ] || continue; \
	    echo "eco: applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

.PHONY: eco-sources eco-bench
eco-sources: $(ECO_SRC)/done

# The ECO's testbench runs, as listed in its design description
eco-bench: eco-sources $(ECO_BUILD)/bench/runs.txt
	$(MAKE) --no-print-directory bench BENCH_DESIGN=$(ECO_DESIGN) BENCH_BUILD=$(ECO_BUILD)/bench \
	    BENCH_RUNS=$(ECO_BUILD)/bench/runs.txt

$(ECO_BUILD)/bench/runs.txt: $(ECO_DESIGN)
	@mkdir -p $(@D)
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('$(ECO_DESIGN)'))['bench']['plusargs']))" > $@

# ----------------------------------------------------------------------------
# Resynthesized top
# ----------------------------------------------------------------------------

# The patched RTL is synthesized as release 1.0's was, against the routed
# slice's slow view. This netlist is what equivalence compares the ECO
# layout with. The layout itself is not rebuilt from it.
ECO_TOP_DIR := $(BUILD)/kiskadee_psb_eco
ECO_TOP_RTL  = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))

$(ECO_TOP_DIR)/synth.stamp: $(ECO_SRC)/done $(SLICE_DIR)/psb_slice_SS.lib FORCE
	@mkdir -p $(ECO_TOP_DIR)
	@$(STAMP) $@ $(ECO_TOP_RTL) $(SYNTH_SCRIPT) constraints/kiskadee_psb.func.sdc $(SLICE_DIR)/psb_slice_SS.lib

$(ECO_TOP_DIR)/synth.v: $(ECO_TOP_DIR)/synth.stamp
	$(call synthesize,kiskadee_psb,$(ECO_TOP_DIR)/synth,$@,constraints/kiskadee_psb.func.sdc,,views=$(SLICE_DIR)/psb_slice_SS.lib,--blackbox psb_slice,$(ECO_TOP_RTL))

.PHONY: synth-eco
synth-eco: $(ECO_TOP_DIR)/synth.v

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

ECO_STAGE_TOOLS = flow/eco_place.tcl flow/kiskadee_psb_eco.cfg.tcl flow/corners.tcl flow/corners_top.tcl $(FLOW_COMMON)

# $(call eco_step,NAME,SCRIPT,SDC,MORE VARIABLES)
define eco_step
	@echo "layout: kiskadee_psb_eco $(1)"
	@mkdir -p $(ECO_TOP_DIR)/logs
	@start=$$(date +%s); \
	LEVEL=kiskadee_psb LEVEL_DIR=$(ECO_TOP_DIR) BUILD_ROOT=$(BUILD) FLOW_DIR=flow \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) PYTHON=$(PYTHON) SDC_FILE=$(3) $(4) \
	$(PNR) -no_init -threads $(FLOW_THREADS) -exit $(2) \
	    > $(ECO_TOP_DIR)/logs/$(1).log 2>&1 \
	    || { rm -f $@; tail -n 40 $(ECO_TOP_DIR)/logs/$(1).log; echo "layout: kiskadee_psb_eco $(1) failed"; exit 1; }; \
	echo "layout: kiskadee_psb_eco $(1) done in $$(( $$(date +%s) - start )) s"
endef

# Registers and cones of the patch
$(ECO_TOP_DIR)/patch.stamp: $(ECO_TOP_DIR)/synth.v FORCE
	@$(STAMP) $@ $(ECO_TOP_DIR)/synth.v flow/eco_patch.py flow/kiskadee_psb_eco.cfg.tcl

$(ECO_TOP_DIR)/patch.tcl: $(ECO_TOP_DIR)/patch.stamp
	$(PYTHON) flow/eco_patch.py --netlist $(ECO_TOP_DIR)/synth.v \
	    $(foreach pattern,$(shell sed -n 's/^set eco_registers *{\(.*\)}.*/\1/p' flow/kiskadee_psb_eco.cfg.tcl),--register '$(pattern)') \
	    --out $@

# Functional change on the release's routed database
$(ECO_TOP_DIR)/12_eco_top.stamp: $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(ECO_TOP_DIR)/patch.tcl FORCE
	@$(STAMP) $@ $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(ECO_TOP_DIR)/patch.tcl $(TOP_SDC) $(TOP_VIEWS) \
	    flow/eco_top.tcl $(ECO_STAGE_TOOLS) -- PLATFORM_DIR=$(PLATFORM_DIR)

$(ECO_TOP_DIR)/12_eco_top.odb: $(ECO_TOP_DIR)/12_eco_top.stamp
	$(call eco_step,12_eco_top,flow/eco_top.tcl,$(TOP_SDC),ECO_START_DB=$(TOP_DIR)/final.odb ECO_START_SPEF=$(TOP_DIR)/final.spef ECO_PATCH=$(ECO_TOP_DIR)/patch.tcl)

.PHONY: eco-top
eco-top: $(ECO_TOP_DIR)/12_eco_top.odb

$(ECO_TOP_DIR)/12_eco_top.spef: $(ECO_TOP_DIR)/12_eco_top.odb

# Hold ends of each mode on the changed layout
$(ECO_TOP_DIR)/reports/eco_hold_%.stamp: $(ECO_TOP_DIR)/12_eco_top.odb FORCE
	@mkdir -p $(ECO_TOP_DIR)/reports
	@$(STAMP) $@ $(ECO_TOP_DIR)/12_eco_top.odb $(ECO_TOP_DIR)/12_eco_top.spef constraints/kiskadee_psb.$*.sdc \
	    $(TOP_VIEWS) flow/eco_hold_ends.tcl $(ECO_STAGE_TOOLS) -- PLATFORM_DIR=$(PLATFORM_DIR)

$(ECO_TOP_DIR)/reports/eco_hold_%.txt: $(ECO_TOP_DIR)/reports/eco_hold_%.stamp
	$(call eco_step,eco_hold_ends_$*,flow/eco_hold_ends.tcl,constraints/kiskadee_psb.$*.sdc,ECO_HOLD_DB=$(ECO_TOP_DIR)/12_eco_top.odb ECO_HOLD_SPEF=$(ECO_TOP_DIR)/12_eco_top.spef ECO_HOLD_LIST=$@)
	@grep "^hold ends" $(ECO_TOP_DIR)/logs/eco_hold_ends_$*.log

.PRECIOUS: $(ECO_TOP_DIR)/reports/eco_hold_%.stamp $(ECO_TOP_DIR)/reports/eco_hold_%.txt

ECO_HOLD_LISTS = $(ECO_TOP_DIR)/reports/eco_hold_func.txt $(ECO_TOP_DIR)/reports/eco_hold_shift.txt

# Delay cells on those ends, saved under the fill stage's name
$(ECO_TOP_DIR)/13_fill_top.stamp: $(ECO_HOLD_LISTS) FORCE
	@$(STAMP) $@ $(ECO_TOP_DIR)/12_eco_top.odb $(ECO_TOP_DIR)/12_eco_top.spef $(ECO_HOLD_LISTS) $(TOP_SDC) \
	    $(TOP_VIEWS) flow/eco_hold.tcl $(ECO_STAGE_TOOLS) -- PLATFORM_DIR=$(PLATFORM_DIR)

$(ECO_TOP_DIR)/13_fill_top.odb: $(ECO_TOP_DIR)/13_fill_top.stamp
	$(call eco_step,12_eco_hold,flow/eco_hold.tcl,$(TOP_SDC),ECO_HOLD_DB=$(ECO_TOP_DIR)/12_eco_top.odb ECO_HOLD_SPEF=$(ECO_TOP_DIR)/12_eco_top.spef ECO_HOLD_LISTS="$(ECO_HOLD_LISTS)")

# The top's own final stage, on the ECO's folder
$(ECO_TOP_DIR)/final.stamp: $(ECO_TOP_DIR)/13_fill_top.odb FORCE
	@$(STAMP) $@ $(ECO_TOP_DIR)/13_fill_top.odb $(TOP_SDC) $(TOP_VIEWS) flow/final_top.tcl \
	    flow/corners.tcl flow/corners_top.tcl $(FLOW_COMMON) -- PLATFORM_DIR=$(PLATFORM_DIR)

$(ECO_TOP_DIR)/final.odb: $(ECO_TOP_DIR)/final.stamp
	$(call eco_step,final,flow/final_top.tcl,$(TOP_SDC),)

$(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/final.v $(ECO_TOP_DIR)/final.spef: $(ECO_TOP_DIR)/final.odb

eco-top: $(ECO_TOP_DIR)/final.odb

# ----------------------------------------------------------------------------
# Chain record, GDS and picture
# ----------------------------------------------------------------------------

eco_setting = $(shell sed -n 's/^set $(1) *{*\([^}]*\)}*.*/\1/p' flow/kiskadee_psb_eco.cfg.tcl)

$(ECO_TOP_DIR)/chains.stamp: $(ECO_TOP_DIR)/patch.tcl FORCE
	@$(STAMP) $@ $(TOP_DIR)/chains.json $(TOP_DIR)/scan_ports.tsv $(ECO_TOP_DIR)/patch.tcl flow/eco_chains.py \
	    flow/kiskadee_psb_eco.cfg.tcl

$(ECO_TOP_DIR)/chains.json: $(ECO_TOP_DIR)/chains.stamp
	$(PYTHON) flow/eco_chains.py --chains $(TOP_DIR)/chains.json --chain $(call eco_setting,eco_chain_index) \
	    --after '$(call eco_setting,eco_chain_after)' --before '$(call eco_setting,eco_chain_before)' \
	    --patch $(ECO_TOP_DIR)/patch.tcl --out $@
	cp $(TOP_DIR)/scan_ports.tsv $(ECO_TOP_DIR)/scan_ports.tsv

$(ECO_TOP_DIR)/final_gds.stamp: $(ECO_TOP_DIR)/final.odb $(SLICE_DIR)/final.gds FORCE
	@$(STAMP) $@ $(ECO_TOP_DIR)/final.def $(SLICE_ABSTRACT) $(SLICE_DIR)/final.gds flow/gds.py flow/settings.py \
	    flow/kiskadee_psb.cfg.tcl -- PLATFORM_DIR=$(PLATFORM_DIR)

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/final_gds.stamp
	$(KLAYOUT_PYTHON) flow/gds.py --def $(ECO_TOP_DIR)/final.def --platform $(PLATFORM_DIR) \
	    --settings flow/kiskadee_psb.cfg.tcl --block $(SLICE_ABSTRACT) $(SLICE_DIR)/final.gds \
	    --out $@ > $(ECO_TOP_DIR)/logs/gds.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(ECO_TOP_DIR)/logs/gds.log; exit 1; }
	@tail -n 3 $(ECO_TOP_DIR)/logs/gds.log

$(ECO_TOP_DIR)/reports/final.png: $(ECO_TOP_DIR)/final.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL_DIR=$(ECO_TOP_DIR) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_ROOT=$(BUILD) \
	LAYOUT_DEF=$(ECO_TOP_DIR)/final.def PICTURE=$@ \
	$(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit scripts/layout_picture.tcl \
	    > $(ECO_TOP_DIR)/logs/final_picture.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(ECO_TOP_DIR)/logs/final_picture.log; exit 1; }

.PHONY: gds-eco
eco-top: $(ECO_TOP_DIR)/chains.json $(ECO_TOP_DIR)/reports/final.png
gds-eco: $(ECO_TOP_DIR)/final.gds

# ----------------------------------------------------------------------------
# Sign-off of release 1.1
# ----------------------------------------------------------------------------

# The project's own checks, on the ECO's final netlist, chain record,
# parasitics and sign-off report, with the patched RTL where a check reads
# RTL. The release's checks of the checks themselves (the failing cases)
# are not repeated, since the scripts are the same.
ECO_CHECK_WORDS = CHECK_DIR=$(BUILD)/checks-eco \
                  SCAN_TOP_NETLIST=$(ECO_TOP_DIR)/final.v SCAN_TOP_CHAINS=$(ECO_TOP_DIR)/chains.json \
                  SCAN_TOP_SLICE_NETLIST=$(SLICE_DIR)/final.v \
                  XCHECK_TOP_NETLIST=$(ECO_TOP_DIR)/final.v XCHECK_TOP_SLICE_NETLIST=$(SLICE_DIR)/final.v \
                  CHECK_TOP_RTL="$(ECO_TOP_RTL)" \
                  FLAT_TOP_NETLIST=$(ECO_TOP_DIR)/final.v FLAT_TOP_SPEF=$(ECO_TOP_DIR)/final.spef \
                  FINAL_TOP_DIR=$(ECO_TOP_DIR) \
                  TOP_IR_REPORT=$(BUILD)/signoff/kiskadee_psb_eco/report.json TOP_IR_NAME=kiskadee_psb_eco
ECO_OWN_CHECKS  = scan-sim-top xcheck-top flat-timing check-final-top ir-combined-grid eco-bench-lanes4

.PHONY: eco-own-checks signoff-eco
eco-own-checks: eco-top
	@failed=""; \
	for target in $(ECO_OWN_CHECKS); do \
	    echo "=== eco $$target"; \
	    $(MAKE) --no-print-directory $(ECO_CHECK_WORDS) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco own checks failed:$$failed"; exit 1; fi; \
	echo "eco own checks: all passed"

# Builds the ECO from release 1.0's rebuilt top, signs it off, draws its
# drop maps and runs the own checks on it. make signoff ends with this.
signoff-eco: views eco-sources eco-top gds-eco views-eco
	status=0; signoff run signoff/kiskadee_psb_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) ir-maps-eco || status=1; \
	$(MAKE) eco-own-checks || status=1; exit $$status

# ----------------------------------------------------------------------------
# Drop maps of the ECO top
# ----------------------------------------------------------------------------

# The ECO changes no strap or clock buffer, so release 1.1 has one map a rail,
# drawn on the scale of release 1.0's maps from its own sign-off's ir run.
ECO_SIGNOFF_DIR ?= $(BUILD)/signoff/kiskadee_psb_eco
ECO_MAP_RUN     ?= top_eco_ir

.PHONY: ir-maps-eco
ir-maps-eco:
	@mkdir -p $(ECO_TOP_DIR)/reports
	@for net in VDD VSS; do \
	    $(IR_MAP) $(ECO_SIGNOFF_DIR)/ir/$$net.voltage.csv --def $(ECO_TOP_DIR)/final.def \
	        --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef --net $$net --scale $(TOP_MAP_SCALE) --limit 2.0 \
	        --run $(ECO_MAP_RUN) --out $(ECO_TOP_DIR)/reports/top_eco_ir_$$net.png || exit 1; \
	done

# ----------------------------------------------------------------------------
# Views of the ECO top
# ----------------------------------------------------------------------------

# Written as release 1.0's are, one corner a session
$(ECO_TOP_DIR)/views_%.stamp: $(ECO_TOP_DIR)/final.odb FORCE
	@$(STAMP) $@ $(ECO_TOP_DIR)/final.odb $(ECO_TOP_DIR)/final.spef $(TOP_SDC) $(TOP_VIEWS) flow/views.tcl \
	    flow/corners.tcl $(FLOW_COMMON) -- PLATFORM_DIR=$(PLATFORM_DIR) VIEW=$*

$(ECO_TOP_DIR)/kiskadee_psb_%.lib: $(ECO_TOP_DIR)/views_%.stamp
	$(call eco_step,views_$*,flow/views.tcl,$(TOP_SDC),VIEW=$*)

$(ECO_TOP_DIR)/kiskadee_psb.lef: $(ECO_TOP_DIR)/views_abstract.stamp
	$(call eco_step,views_abstract,flow/views.tcl,$(TOP_SDC),VIEW=abstract)

.PRECIOUS: $(ECO_TOP_DIR)/views_%.stamp $(ECO_TOP_DIR)/kiskadee_psb_%.lib

.PHONY: views-eco
views-eco: $(ECO_TOP_DIR)/kiskadee_psb.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_TOP_DIR)/kiskadee_psb_$(corner).lib)

# ----------------------------------------------------------------------------
# Four lanes
# ----------------------------------------------------------------------------

# The top-level runs of the patched bench on copies of the patched top and
# slice whose LANES default is 4, as bench-lanes4 makes them for release 1.0.
# The spacing bench is not run again, since the ECO leaves the update
# pipeline as it was.
ECO_LANES4_BUILD   = $(ECO_BUILD)/bench-lanes4
ECO_LANES4_SOURCES = $(ECO_SRC)/rtl/top/kiskadee_psb.sv $(ECO_SRC)/rtl/slice/psb_slice.sv

$(ECO_LANES4_BUILD)/$(ECO_SRC)/rtl/%.sv: $(ECO_SRC)/rtl/%.sv
	@mkdir -p $(@D)
	@sed 's/^\( *parameter int LANES *= *\)8\>/\14/' $< > $@
	@if [ "$$(diff $< $@ | grep -c '^>')" != 1 ]; then echo "$<: no single LANES default of 8"; rm -f $@; exit 1; fi

.PHONY: eco-bench-lanes4
eco-bench-lanes4: eco-sources $(ECO_BUILD)/bench/runs.txt
	$(MAKE) --no-print-directory bench-lanes4 BENCH_DESIGN=$(ECO_DESIGN) LANES4_BUILD=$(ECO_LANES4_BUILD) \
	    LANES4_SOURCES="$(ECO_LANES4_SOURCES)" LANES4_RUNS=$(ECO_BUILD)/bench/runs.txt LANES4_SPACING=
