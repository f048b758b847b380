# ============================================================================
# tools.mk    Tool commands, synthesis and equivalence targets
# ============================================================================

BUILD        ?= build
THREADS      ?= 4
PYTHON       ?= python3
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# Place and route command used by the layout stages
PNR ?= $(LAYPNR)

# Settings of the router's own that the top's routing stages source
ROUTER_SETTINGS := tools/route_settings.tcl
export ROUTER_SETTINGS

# Repair options of the tool's own that the top's clock tree stage sources
REPAIR_SETTINGS := tools/repair_settings.tcl
export REPAIR_SETTINGS

STAMP = $(PYTHON) scripts/content_stamp.py
KIT_LIB = $(PLATFORM_DIR)/lib/NLDM

.PHONY: synth-slice synth-top equiv-slice cells-slice views FORCE

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

LIB_RTL   = $(sort $(wildcard rtl/lib/*.sv))
SLICE_RTL = $(LIB_RTL) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL   = $(SLICE_RTL) $(sort $(wildcard rtl/top/*.sv))

SYNTH_SCRIPT = tools/synth.tcl

# Empty keeps the RTL's default
SLICE_LANES ?=

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# synth.tcl writes the netlist, reports and stages; gatesyn ref writes the
# reference for eqcheck, with the scan outputs taken off.
# $(call synthesize,TOP,DIR,NETLIST,SDC,LANES,SCRIPT WORDS,REF WORDS,SOURCES)
define synthesize
	@mkdir -p $(2)
	$(GATESYN) $(SYNTH_SCRIPT) top=$(1) out=$(2) netlist=$(3) sdc=$(4) \
	    kit=$(KIT_LIB) threads=$(THREADS) $(if $(5),parameters=LANES=$(5)) $(6) \
	    $(8) > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }
	$(GATESYN) ref --top $(1) $$(sed 's/^/--lib /' $(2)/libraries.txt) \
	    $(if $(5),-G LANES=$(5)) $(7) --remove-port scan_out --threads $(THREADS) \
	    -o $(2)/reference.v --findings $(2)/reference.findings \
	    $(8) > $(2)/reference.log 2>&1 || { tail -30 $(2)/reference.log; exit 1; }
	@grep -E '^Note: \[FLOW-040\]' $(2)/synth.log
	@cat $(2)/vt_share.txt
endef

synth-slice: $(BUILD)/psb_slice/synth.v

$(BUILD)/psb_slice/synth.stamp: FORCE
	@$(STAMP) $@ $(SLICE_RTL) $(SYNTH_SCRIPT) constraints/psb_slice.func.sdc -- LANES=$(SLICE_LANES)

$(BUILD)/psb_slice/synth.v: $(BUILD)/psb_slice/synth.stamp
	$(call synthesize,psb_slice,$(BUILD)/psb_slice/synth,$@,constraints/psb_slice.func.sdc,$(SLICE_LANES),,,$(SLICE_RTL))

synth-top: $(BUILD)/kiskadee_psb/synth.v

# Until the slice has its slow view the top sees it as a black box, which is
# written with its LANES parameter and which the timer cannot read. With the
# view the slice is a library cell with timing at its pins.
SLICE_VIEW  = $(wildcard $(BUILD)/psb_slice/psb_slice_SS.lib)
SLICE_WORDS = $(if $(SLICE_VIEW),views=$(SLICE_VIEW),blackbox=psb_slice)

$(BUILD)/kiskadee_psb/synth.stamp: FORCE
	@$(STAMP) $@ $(TOP_RTL) $(SYNTH_SCRIPT) constraints/kiskadee_psb.func.sdc $(SLICE_VIEW)

$(BUILD)/kiskadee_psb/synth.v: $(BUILD)/kiskadee_psb/synth.stamp
	$(call synthesize,kiskadee_psb,$(BUILD)/kiskadee_psb/synth,$@,constraints/kiskadee_psb.func.sdc,,$(SLICE_WORDS),--blackbox psb_slice,$(TOP_RTL))

# ----------------------------------------------------------------------------
# Slice size at both lane counts
# ----------------------------------------------------------------------------

cells-slice: $(BUILD)/psb_slice/cells.txt

$(BUILD)/psb_slice/lanes_%/synth.stamp: FORCE
	@$(STAMP) $@ $(SLICE_RTL) $(SYNTH_SCRIPT) constraints/psb_slice.func.sdc -- LANES=$*

$(BUILD)/psb_slice/lanes_%/synth.v: $(BUILD)/psb_slice/lanes_%/synth.stamp
	$(call synthesize,psb_slice,$(@D),$@,constraints/psb_slice.func.sdc,$*,,,$(SLICE_RTL))

# Pattern stamps would otherwise be deleted as intermediates and force a rerun
.PRECIOUS: $(BUILD)/psb_slice/lanes_%/synth.stamp $(BUILD)/psb_slice/lanes_%/synth.v

$(BUILD)/psb_slice/cells.txt: $(BUILD)/psb_slice/lanes_8/synth.v $(BUILD)/psb_slice/lanes_4/synth.v
	@{ printf '%-6s %8s %10s %10s %10s %7s %9s\n' LANES cells std_cells registers area_um2 SLVT slack_ps; \
	  for lanes in 8 4; do \
	    dir=$(BUILD)/psb_slice/lanes_$$lanes; \
	    awk -v lanes=$$lanes ' \
	      FILENAME ~ /results/ && $$1 == "cells"     { cells = $$2 } \
	      FILENAME ~ /results/ && $$1 == "registers" { registers = $$2 } \
	      FILENAME ~ /results/ && $$1 == "area"      { area = $$2 } \
	      FILENAME ~ /results/ && $$1 == "worst"     { slack = $$3 } \
	      FILENAME ~ /vt_share/ && $$1 == "SLVT"     { slvt = $$3 } \
	      FILENAME ~ /vt_share/ && $$1 == "all"      { std = $$2 } \
	      END { printf "%-6s %8s %10s %10s %10.1f %7s %9.1f\n", lanes, cells, std, registers, area, slvt, slack }' \
	      $$dir/results.txt $$dir/vt_share.txt; \
	  done; \
	  echo; \
	  echo "Slack is by ideal clocks before repair. The estimate of the layout:"; \
	  for lanes in 8 4; do \
	    printf 'LANES = %s: ' $$lanes; \
	    grep -E '\[FLOW-040\]' $(BUILD)/psb_slice/lanes_$$lanes/synth.log | sed 's/^Note: \[FLOW-040\] //'; \
	  done; } > $@
	@cat $@

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The flow points this at its placed netlist once it has one.
SLICE_EQ_NETLIST ?= $(BUILD)/psb_slice/synth.v

# Layout repair and taps use every flavour, so a placed netlist needs them all
EQ_LAYOUT_LIBS = $(wildcard $(KIT_LIB)/asap7sc7p5t_*_RVT_SS_*.lib*) $(wildcard $(KIT_LIB)/asap7sc7p5t_*_LVT_SS_*.lib*) $(wildcard $(KIT_LIB)/asap7sc7p5t_*_SLVT_SS_*.lib*)
SLICE_EQ_DIR      = $(BUILD)/psb_slice/eqcheck

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with copies of its inputs one level down. The
# netlist copy loses its scan outputs as the reference does. An x that the
# reference's findings name (a case without default) may take any value.
equiv-slice: $(SLICE_EQ_NETLIST) $(BUILD)/psb_slice/synth.v
	@rm -rf $(SLICE_EQ_DIR)
	@mkdir -p $(SLICE_EQ_DIR)/in
	cp $(BUILD)/psb_slice/synth/reference.v $(BUILD)/psb_slice/synth/reference.v.boxes $(SLICE_EQ_DIR)/in/
	cp -r $(BUILD)/psb_slice/synth/stages $(SLICE_EQ_DIR)/in/stages
	sed -e '/^module /,/);/s/\<scan_out, *//' \
	    -e 's/^\( *\)output \(\[[0-9]*:0\] *\)\{0,1\}scan_out *;/\1wire \2scan_out;/' \
	    $(SLICE_EQ_NETLIST) > $(SLICE_EQ_DIR)/in/netlist.v
	@! grep -q 'output.*\<scan_out\>' $(SLICE_EQ_DIR)/in/netlist.v
	@{ echo "input_paths:"; \
	   echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	   echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	   echo "verilog_design1_top: 'psb_slice'"; \
	   echo "verilog_design2_top: 'psb_slice'"; \
	   printf "liberty_files: ["; { cat $(BUILD)/psb_slice/synth/libraries.txt; ls $(EQ_LAYOUT_LIBS); } | sort -u | sed "s/.*/'&'/" | paste -sd, | tr -d '\n'; echo "]"; \
	   echo "mode: replace"; \
	   if grep -qE '^(x|undriven|full_case|parallel_case) ' $(BUILD)/psb_slice/synth/reference.findings; \
	   then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk']"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: 3600"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > $(SLICE_EQ_DIR)/job.yaml
	cd "$$(realpath $(SLICE_EQ_DIR))" && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -5 run.log; \
	    [ $$status -eq 0 ] || { echo "equiv-slice: exit $$status, not proved"; exit 1; }

# ----------------------------------------------------------------------------
# Macro power views
# ----------------------------------------------------------------------------

include scripts/views.mk

FORCE:
-include tools/checks.mk
