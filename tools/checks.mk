# ============================================================================
# checks.mk    Scan shift and four-state reset simulations
# ============================================================================

.PHONY: scan-sim-slice scan-sim-top xcheck-slice xcheck-top check-own-faults check-own-faults-top \
        flat-timing check-own-faults-flat

XCHECK_SEED ?= 1
CHECK_DIR    = $(BUILD)/checks

# ----------------------------------------------------------------------------
# Simulation models
# ----------------------------------------------------------------------------

# The kit ships cell models for RVT alone. Every flavour of a cell has the
# same function, so the simulator's copy of a netlist names the RVT cell.
KIT_VERILOG     = $(PLATFORM_DIR)/verilog/stdcell
KIT_CELL_MODELS = $(sort $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*_RVT_TT_*.v)) $(KIT_VERILOG)/empty.v
MACRO_MODELS    = tb/models/psb_sim_pkg.sv tb/models/fakeregfile_128x64.v tb/models/fakeregfile_64x64.v
RTL_MODELS      = $(MACRO_MODELS) tb/models/icg_asap7.v tb/models/dffasr_asap7.v
SIM_COPY        = sed -E -e 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g'

SIM_THREADS ?= 2
SIM_NETLIST  = $(POPPY) sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SIM_RTL      = $(POPPY) sim --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

CHECK_SLICE_RTL = $(LIB_RTL) $(sort $(wildcard rtl/slice/*.sv))
CHECK_TOP_RTL   = $(CHECK_SLICE_RTL) $(sort $(wildcard rtl/top/*.sv))

# The top netlist carries the slice's LANES on each slice instance until the
# slice has its timing view. The copy drops it, which is only correct when
# it equals the LANES of the slice netlist beside it.
SLICE_LANES_BUILT = $(or $(SLICE_LANES),8)
define top_netlist_copy
	@if grep -oE "psb_slice #\(\.LANES\([^)]*\)\)" $(1) | grep -vqE "\(32'sh0*$(SLICE_LANES_BUILT)\)\)$$"; then \
	    echo "$(1): slice instances with a LANES other than $(SLICE_LANES_BUILT)"; exit 1; fi
	$(SIM_COPY) -e 's/psb_slice #\(\.LANES\([^)]*\)\)/psb_slice/' $(1) > $(2)
endef

# Latest netlist of a level, from the stages listed in flow order
# $(call latest_netlist,LEVEL,STAGES)
latest_netlist = $(lastword $(wildcard $(foreach stage,$(2),$(BUILD)/$(1)/$(stage).v)))

SLICE_LAYOUT_NETLISTS = 8_scan_stitch 9_dplace 10_cts 11_groute 12_route 13_fill final
TOP_LAYOUT_NETLISTS   = 8_scan_stitch 9_dplace 10_cts_top 11_groute_top 12_route_top 13_fill_top final

# ============================================================================
# Scan shift through every chain
# ============================================================================

SCAN_SLICE_NETLIST ?= $(BUILD)/psb_slice/8_scan_stitch.v
SCAN_SLICE_CHAINS  ?= $(BUILD)/psb_slice/chains.json
SCAN_TOP_CHAINS    ?= $(BUILD)/kiskadee_psb/chains.json

# The top runs on the latest stitched netlist of each level unless these
# name others, such as both final netlists at sign-off.
SCAN_TOP_NETLIST       ?= $(call latest_netlist,kiskadee_psb,$(TOP_LAYOUT_NETLISTS))
SCAN_TOP_SLICE_NETLIST ?= $(call latest_netlist,psb_slice,$(SLICE_LAYOUT_NETLISTS))

SCAN_SLICE_WORDS = --shift-clock clk --hold scan_en=1 --hold rst_n=1 --hold mbist_start=0
# Registers that the layout settings keep off the chains
SCAN_TOP_EXEMPT := $(shell sed -n 's/^set scan_exempt_flops *{\(.*\)}.*/\1/p' flow/kiskadee_psb.cfg.tcl)

SCAN_TOP_WORDS   = --shift-clock scan_clk --hold scan_mode=1 --hold scan_en=1 --hold rst_n=1 \
                   --hold noc_rst_n=1 --hold clk=0 --hold noc_clk=0 --hold mbist_start=0 \
                   --block-chains psb_slice=$(SCAN_SLICE_CHAINS) --ports $(dir $(SCAN_TOP_CHAINS))scan_ports.tsv \
                   $(foreach pattern,$(SCAN_TOP_EXEMPT),--exempt '$(pattern)')

# $(call scan_sim,TOP,DIR,NETLIST,CHAINS,GENERATOR WORDS,BLOCK NETLIST)
define scan_sim
	$(if $(strip $(3)),,$(error $(1) scan shift: no stitched netlist in $(BUILD)/$(1)))
	@for file in $(3) $(4) $(6); do \
	    [ -s $$file ] || { echo "$(1) scan shift: $$file is missing"; exit 1; }; done
	@echo "$(1) scan shift: $(3)$(if $(6), with $(6))"
	@rm -rf $(2)
	@mkdir -p $(2)
	$(SIM_COPY) $(3) > $(2)/netlist.v
	$(if $(6),$(SIM_COPY) $(6) > $(2)/block.v)
	$(PYTHON) scripts/scan_bench.py --netlist $(2)/netlist.v --top $(1) --chains $(4) --out $(2) $(5)
	@printf '%s\n' $(KIT_CELL_MODELS) $(MACRO_MODELS) $(if $(6),$(2)/block.v) $(2)/netlist.v \
	    tb/scan/scan_chain_check.sv $(2)/scan_tb.sv > $(2)/files.f
	@start=$$(date +%s); \
	$(SIM_NETLIST) -f $(2)/files.f --top scan_tb --seed 1 > $(2)/sim.log 2>&1; status=$$?; \
	grep -E '^ERROR' $(2)/sim.log | head -30; \
	grep -E '^(chain [0-9]+:|SCAN )' $(2)/sim.log; \
	echo "$(1) scan shift: simulator exit $$status in $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && grep -q '^SCAN PASS' $(2)/sim.log
endef

scan-sim-slice: $(BUILD)/psb_slice/8_scan_stitch.odb
	$(call scan_sim,psb_slice,$(CHECK_DIR)/psb_slice/scan,$(SCAN_SLICE_NETLIST),$(SCAN_SLICE_CHAINS),$(SCAN_SLICE_WORDS))

# The top's target builds nothing, so that it can run on any pair of
# stitched netlists. place-top and the slice's layout make the defaults.
scan-sim-top:
	$(call scan_sim,kiskadee_psb,$(CHECK_DIR)/kiskadee_psb/scan,$(SCAN_TOP_NETLIST),$(SCAN_TOP_CHAINS),$(SCAN_TOP_WORDS),$(SCAN_TOP_SLICE_NETLIST))

# ============================================================================
# Four-state reset check
# ============================================================================

# Each view runs with mbist_start low and high, first in four states from
# X, where no control output may be unknown after reset, then in two states
# from all zeros, all ones and a random start. The simulator resolves an
# unknown case or if in the RTL to one branch, which can hide a register
# without reset, so every two-state trace must equal the four-state one.
# $(call xcheck_view,DIR,FILE LIST,TESTBENCH,SIMULATOR,DUT)
define xcheck_view
	status=0; \
	for start in 0 1; do \
	    log=$(1)/four_state_$$start.log; \
	    $(4) -f $(2) --top $(3) --seed $(XCHECK_SEED) +mbist_start=$$start > $$log 2>&1; code=$$?; \
	    grep -E '^(XCHECK|ERROR)' $$log | head -12; \
	    if [ $$code -ne 0 ] || ! grep -q '^XCHECK PASS' $$log; then \
	        echo "$(1): four-state, mbist_start $$start: FAIL (exit $$code)"; status=1; continue; \
	    fi; \
	    grep '^trace ' $$log > $(1)/four_state_$$start.trace; \
	    for init in 0 1 random:$(XCHECK_SEED); do \
	        name=two_state_$$(echo $$init | tr -d :)_$$start; \
	        $(4) -f $(2) --top $(3) --seed $(XCHECK_SEED) +mbist_start=$$start \
	            --two-state=$$init --two-state-module $(5) > $(1)/$$name.log 2>&1; code=$$?; \
	        grep '^trace ' $(1)/$$name.log > $(1)/$$name.trace; \
	        if [ $$code -ne 0 ] || ! grep -q '^XCHECK PASS' $(1)/$$name.log; then \
	            echo "$(1): two-state from $$init, mbist_start $$start: FAIL (exit $$code)"; status=1; \
	        elif [ ! -s $(1)/$$name.trace ] || ! cmp -s $(1)/four_state_$$start.trace $(1)/$$name.trace; then \
	            echo "$(1): two-state from $$init, mbist_start $$start: FAIL, outputs differ from the four-state run"; \
	            diff $(1)/four_state_$$start.trace $(1)/$$name.trace | head -6; status=1; \
	        fi; \
	    done; \
	done; \
	[ $$status -eq 0 ] && echo "$(1): pass, four states and three two-state starts, mbist_start 0 and 1"; \
	exit $$status
endef

# $(call xcheck_level,LEVEL,DIR,RTL,NETLIST,SLICE NETLIST)
define xcheck_level
	@rm -rf $(2)
	@mkdir -p $(2)/rtl $(2)/netlist
	@printf '%s\n' $(RTL_MODELS) $(3) tb/xcheck/$(1)_xcheck_tb.sv > $(2)/rtl/files.f
	$(if $(5),$(call top_netlist_copy,$(4),$(2)/netlist/netlist.v),$(SIM_COPY) $(4) > $(2)/netlist/netlist.v)
	$(if $(5),$(SIM_COPY) $(5) > $(2)/netlist/slice.v)
	@printf '%s\n' $(KIT_CELL_MODELS) $(MACRO_MODELS) $(if $(5),$(2)/netlist/slice.v) $(2)/netlist/netlist.v \
	    tb/xcheck/$(1)_xcheck_tb.sv > $(2)/netlist/files.f
	@began=$$(date +%s); status=0; \
	( $(call xcheck_view,$(2)/rtl,$(2)/rtl/files.f,$(1)_xcheck_tb,$(SIM_RTL),$(1)) ) || status=1; \
	( $(call xcheck_view,$(2)/netlist,$(2)/netlist/files.f,$(1)_xcheck_tb,$(SIM_NETLIST),$(1)) ) || status=1; \
	for start in 0 1; do \
	    if [ -s $(2)/rtl/four_state_$$start.trace ] && [ -s $(2)/netlist/four_state_$$start.trace ] \
	        && ! cmp -s $(2)/rtl/four_state_$$start.trace $(2)/netlist/four_state_$$start.trace; then \
	        echo "$(2): netlist and RTL outputs differ, mbist_start $$start: FAIL"; status=1; fi; \
	done; \
	echo "$(1) xcheck: $$(( $$(date +%s) - began )) s"; \
	exit $$status
endef

xcheck-slice: $(BUILD)/psb_slice/synth.v
	$(call xcheck_level,psb_slice,$(CHECK_DIR)/psb_slice/xcheck,$(CHECK_SLICE_RTL),$(BUILD)/psb_slice/synth.v)

# Both netlists can be layout netlists, such as the final ones at sign-off
XCHECK_TOP_NETLIST       ?= $(BUILD)/kiskadee_psb/synth.v
XCHECK_TOP_SLICE_NETLIST ?= $(BUILD)/psb_slice/synth.v

xcheck-top: $(XCHECK_TOP_NETLIST) $(XCHECK_TOP_SLICE_NETLIST)
	$(call xcheck_level,kiskadee_psb,$(CHECK_DIR)/kiskadee_psb/xcheck,$(CHECK_TOP_RTL),$(XCHECK_TOP_NETLIST),$(XCHECK_TOP_SLICE_NETLIST))

# ============================================================================
# Fault cases of both checks
# ============================================================================

# Every case must fail its check, and its log must hold the line that the
# case's expect file gives, so that a case which cannot run is not taken
# for a caught fault.
FAULT_DIR      = $(CHECK_DIR)/faults
SCAN_CASES     = $(patsubst tests/cases/%/,%,$(sort $(dir $(wildcard tests/cases/scan_*/edit.json))))
SLICE_CASES    = $(patsubst tests/cases/%/,%,$(sort $(dir $(wildcard tests/cases/xcheck_slice_*/rtl.patch))))
TOP_CASES      = $(patsubst tests/cases/%/,%,$(sort $(dir $(wildcard tests/cases/xcheck_top_*/rtl.patch))))
SCAN_TOP_CASES = $(patsubst tests/cases/%/,%,$(sort $(dir $(wildcard tests/cases/scan_top_*/netlist_edit.json))))

define newline


endef

# $(call expect_failure,CASE,TARGET)
define expect_failure
	@mkdir -p $(FAULT_DIR)
	@if [ ! -s tests/cases/$(1)/expect ]; then echo "$(1): no expect file"; exit 1; fi
	@if $(MAKE) --no-print-directory $(2) > $(FAULT_DIR)/$(1).log 2>&1; then \
	    echo "$(1): the check passed a faulty input"; exit 1; \
	elif ! grep -qE -f tests/cases/$(1)/expect $(FAULT_DIR)/$(1).log; then \
	    tail -20 $(FAULT_DIR)/$(1).log; echo "$(1): failed, but not on the expected line"; exit 1; \
	else \
	    echo "$(1): failed as it must:"; grep -m 3 -E -f tests/cases/$(1)/expect $(FAULT_DIR)/$(1).log | sed 's/^/    /'; \
	fi
endef

# Patched RTL copy and its synthesis
# $(call patched_level,CASE,TOP,RTL,SYNTHESIS WORDS)
define patched_level
	@rm -rf $(FAULT_DIR)/$(1)
	@mkdir -p $(FAULT_DIR)/$(1)/synth
	cp -r rtl $(FAULT_DIR)/$(1)/rtl
	patch -s -p1 -d $(FAULT_DIR)/$(1) < tests/cases/$(1)/rtl.patch
	$(GATESYN) $(SYNTH_SCRIPT) top=$(2) out=$(FAULT_DIR)/$(1)/synth netlist=$(FAULT_DIR)/$(1)/synth.v \
	    sdc=constraints/$(2).func.sdc kit=$(KIT_LIB) threads=$(THREADS) $(4) \
	    $(patsubst rtl/%,$(FAULT_DIR)/$(1)/rtl/%,$(3)) > $(FAULT_DIR)/$(1)/synth/synth.log 2>&1 \
	    || { tail -20 $(FAULT_DIR)/$(1)/synth/synth.log; exit 1; }
endef

fault-scan-%: $(BUILD)/psb_slice/8_scan_stitch.odb
	$(call scan_sim,psb_slice,$(FAULT_DIR)/$*/scan,$(SCAN_SLICE_NETLIST),$(SCAN_SLICE_CHAINS),$(SCAN_SLICE_WORDS) --edit tests/cases/$*/edit.json)

fault-scan-top-%:
	$(call scan_sim,kiskadee_psb,$(FAULT_DIR)/$*/scan,$(SCAN_TOP_NETLIST),$(SCAN_TOP_CHAINS),$(SCAN_TOP_WORDS) \
	    --netlist-edit tests/cases/$*/netlist_edit.json,$(SCAN_TOP_SLICE_NETLIST))

fault-xcheck-slice-%:
	$(call patched_level,$*,psb_slice,$(CHECK_SLICE_RTL))
	$(call xcheck_level,psb_slice,$(FAULT_DIR)/$*/xcheck,$(patsubst rtl/%,$(FAULT_DIR)/$*/rtl/%,$(CHECK_SLICE_RTL)),$(FAULT_DIR)/$*/synth.v)

fault-xcheck-top-%: $(BUILD)/psb_slice/synth.v
	$(call patched_level,$*,kiskadee_psb,$(CHECK_TOP_RTL),blackbox=psb_slice)
	$(call xcheck_level,kiskadee_psb,$(FAULT_DIR)/$*/xcheck,$(patsubst rtl/%,$(FAULT_DIR)/$*/rtl/%,$(CHECK_TOP_RTL)),$(FAULT_DIR)/$*/synth.v,$(BUILD)/psb_slice/synth.v)

check-own-faults: $(BUILD)/psb_slice/8_scan_stitch.odb $(BUILD)/psb_slice/synth.v
	@if [ -z "$(SCAN_CASES)" ] || [ -z "$(SLICE_CASES)$(TOP_CASES)" ]; then echo "check-own-faults: cases missing"; exit 1; fi
	$(foreach case,$(SCAN_CASES),$(call expect_failure,$(case),fault-scan-$(case))$(newline))
	$(foreach case,$(SLICE_CASES),$(call expect_failure,$(case),fault-xcheck-slice-$(case))$(newline))
	$(foreach case,$(TOP_CASES),$(call expect_failure,$(case),fault-xcheck-top-$(case))$(newline))

# The top's cases need its stitched netlist, which the landing checks do not
# build, so they run apart.
check-own-faults-top:
	@if [ -z "$(SCAN_TOP_CASES)" ]; then echo "check-own-faults-top: cases missing"; exit 1; fi
	$(foreach case,$(SCAN_TOP_CASES),$(call expect_failure,$(case),fault-scan-top-$(case))$(newline))

# ============================================================================
# Flat timing of the top with the four slices
# ============================================================================

FLAT_TOP_NETLIST   ?= $(BUILD)/kiskadee_psb/final.v
FLAT_TOP_SPEF      ?= $(BUILD)/kiskadee_psb/final.spef
FLAT_SLICE_NETLIST ?= $(BUILD)/psb_slice/final.v
FLAT_SLICE_SPEF    ?= $(BUILD)/psb_slice/final.spef
FLAT_CORNERS       := SS FF
FLAT_MODES         := func shift
FLAT_DIR           ?= $(CHECK_DIR)/kiskadee_psb/flat

# $(call flat_run,MODE,CORNER,SDC,OUT)
define flat_run
	@for file in $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF) $(3); do \
	    [ -s $$file ] || { echo "flat timing: $$file is missing"; exit 1; }; done
	@mkdir -p $(4)
	@LEVEL=kiskadee_psb LEVEL_DIR=$(4) BUILD_ROOT=$(BUILD) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_THREADS=$(THREADS) PYTHON=$(PYTHON) SDC_FILE=$(3) CORNER=$(2) OUT_DIR=$(4) \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	$(PNR) -no_init -threads $(THREADS) -exit scripts/flat_timing.tcl > $(4)/flat_$(2).log 2>&1; status=$$?; \
	grep -E '^flat timing:|^Error' $(4)/flat_$(2).log; \
	[ $$status -eq 0 ] && grep -q '^flat timing: $(2) passes' $(4)/flat_$(2).log
endef

flat-timing-%:
	$(call flat_run,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),constraints/kiskadee_psb.$(word 1,$(subst -, ,$*)).sdc,$(FLAT_DIR)/$*)

flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))

FLAT_CASES = $(patsubst tests/cases/%/,%,$(sort $(dir $(wildcard tests/cases/flat_*/mode.sdc))))

fault-flat-%:
	$(call flat_run,func,SS,tests/cases/$*/mode.sdc,$(FAULT_DIR)/$*)

check-own-faults-flat:
	@if [ -z "$(FLAT_CASES)" ]; then echo "check-own-faults-flat: cases missing"; exit 1; fi
	$(foreach case,$(FLAT_CASES),$(call expect_failure,$(case),fault-flat-$(case))$(newline))

# ----------------------------------------------------------------------------
# Top-level testbench in the four-state simulator (tb/tb.mk)
# ----------------------------------------------------------------------------

BENCH_TOP        ?= psb_tb
SIM_RANDOM_STATE  = --two-state=random:$$seed --two-state-module kiskadee_psb
SIM_FOUR_STATE_RUN     = $(POPPY) sim --timescale 1ns/1ps --threads 1 --build-threads $(BENCH_JOBS) \
                    -f $(BENCH_BUILD)/sim/files.f --top $(BENCH_TOP) --seed $$seed $$random
