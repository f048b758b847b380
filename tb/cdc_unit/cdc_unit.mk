# ============================================================================
# cdc_unit.mk    Unit tests of the clock-crossing units
# ============================================================================

VERILATOR      ?= verilator
CDC_UNIT_BUILD ?= build/cdc_unit
CDC_UNIT_BIN   := $(CDC_UNIT_BUILD)/obj/psb_cdc_unit_tb
CDC_UNIT_META  := $(CDC_UNIT_BUILD)/obj_metastable/psb_cdc_unit_tb

CDC_UNIT_SYNC := \
  rtl/lib/psb_sync_bit.sv \
  rtl/lib/psb_reset_sync.sv \
  tb/models/dffasr_asap7.v

# The metastable build replaces both synchronizers by models that take two
# or three edges at random for each change within the window before an edge.
# The runs set the window to a full noc_clk period, the most that the
# crossing constraints allow for skew between the bits of a pointer.
CDC_UNIT_SYNC_METASTABLE := \
  tb/cdc_unit/psb_sync_bit_metastable.sv \
  tb/cdc_unit/psb_reset_sync_metastable.sv

CDC_UNIT_RTL := \
  rtl/lib/psb_clock_gate.sv \
  rtl/lib/psb_sram_64x64.sv \
  rtl/top/psb_reset_ctrl.sv \
  rtl/top/psb_noc_fill.sv \
  rtl/top/psb_noc_drain.sv \
  rtl/top/psb_fill_fifo.sv \
  rtl/top/psb_drain_fifo.sv \
  rtl/top/psb_bist_noc_agent.sv \
  rtl/top/psb_top_bist.sv

CDC_UNIT_BENCH := \
  tb/models/psb_sim_pkg.sv \
  tb/models/fakeregfile_64x64.v \
  tb/models/icg_asap7.v \
  tb/cdc_unit/psb_cdc_unit_pkg.sv \
  tb/cdc_unit/psb_cdc_unit_harness.sv \
  tb/cdc_unit/psb_cdc_fill_router.sv \
  tb/cdc_unit/psb_cdc_fill_consumer.sv \
  tb/cdc_unit/psb_cdc_drain_producer.sv \
  tb/cdc_unit/psb_cdc_drain_router.sv \
  tb/cdc_unit/psb_cdc_unit_tb.sv

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Each run is a name and its plusargs, joined by a colon, with commas for
# spaces. Runs that must pass come first. Runs on a bad input follow, one for
# each check, with a third field that matches the error their check reports.
CDC_UNIT_PASS := \
  data_1000_1250:+test=data,+iterations=300 \
  data_1000_3100:+test=data,+iterations=300,+noc_ps=3100 \
  data_2700_1250:+test=data,+iterations=300,+clk_ps=2700 \
  data_1000_1000:+test=data,+iterations=300,+noc_ps=1000,+noc_phase_ps=370 \
  data_1000_600:+test=data,+iterations=300,+noc_ps=600,+seed=5 \
  data_full:+test=data,+iterations=300,+pop_percent=8,+take_percent=8,+seed=6 \
  core_reset_fill:+test=core_reset_fill,+iterations=100,+step_ps=50 \
  core_reset_drain:+test=core_reset_drain,+iterations=100,+step_ps=50 \
  core_reset_fill_slow_noc:+test=core_reset_fill,+iterations=40,+step_ps=125,+noc_ps=3100,+seed=3 \
  noc_reset:+test=noc_reset,+iterations=24,+seed=7 \
  both_resets:+test=both_resets,+iterations=12,+seed=8 \
  bist:+test=bist \
  bist_fault_fill:+test=bist,+expect_fail=1,+fault_instance=u_fill_fifo.g_macro[5],+fault_row=17,+fault_bit=33 \
  bist_fault_drain:+test=bist,+expect_fail=1,+fault_instance=u_drain_fifo.g_macro[0],+fault_row=62,+fault_bit=0 \
  bist_fault_slice:+test=bist,+expect_fail=1,+slice_fail=4 \
  bist_after_core_reset:+test=bist_after_core_reset \
  bist_ignored:+test=bist_ignored \
  reset_ctrl:+test=reset_ctrl

# The same checks with synchronizers that resolve at random, and the resets
# at the length derived from the synchronizers (6.25 ns at the nominal
# periods, run at 6.5 ns) as well as at the specified 20 ns. The runs with
# pointer_on_reset return the core's pointers to zero with the core reset
# instead of after the NoC side has closed the link. At the nominal periods
# the gate term's lead alone must keep that jump from the open NoC side.
CDC_UNIT_PASS_METASTABLE := \
  meta_data_1000_1250:+test=data,+iterations=300,+seed=21 \
  meta_data_full:+test=data,+iterations=300,+pop_percent=8,+take_percent=8,+seed=32 \
  meta_data_1000_1000:+test=data,+iterations=300,+noc_ps=1000,+noc_phase_ps=10,+seed=22 \
  meta_core_reset_fill:+test=core_reset_fill,+iterations=100,+step_ps=50,+seed=23 \
  meta_core_reset_drain:+test=core_reset_drain,+iterations=100,+step_ps=50,+seed=24 \
  meta_core_reset_fill_short:+test=core_reset_fill,+iterations=100,+step_ps=50,+reset_ps=6500,+seed=25 \
  meta_core_reset_drain_short:+test=core_reset_drain,+iterations=100,+step_ps=50,+reset_ps=6500,+seed=26 \
  meta_noc_reset:+test=noc_reset,+iterations=24,+seed=27 \
  meta_noc_reset_short:+test=noc_reset,+iterations=24,+reset_ps=6500,+seed=28 \
  meta_noc_reset_fast_noc:+test=noc_reset,+iterations=24,+noc_ps=600,+seed=37 \
  meta_both_resets:+test=both_resets,+iterations=12,+reset_ps=6500,+seed=29 \
  meta_bist_after_core_reset:+test=bist_after_core_reset,+seed=30 \
  meta_reset_ctrl:+test=reset_ctrl,+seed=31 \
  meta_pointer_on_reset_fill:+test=core_reset_fill,+iterations=100,+step_ps=50,+inject=pointer_on_reset,+seed=33 \
  meta_pointer_on_reset_drain:+test=core_reset_drain,+iterations=100,+step_ps=50,+inject=pointer_on_reset,+seed=34

CDC_UNIT_FAIL := \
  bad_data:+test=data,+iterations=100,+inject=data:flit.0.wrong \
  bad_credit:+test=data,+iterations=100,+inject=credit:63.fill.credits \
  bad_drain_credit:+test=data,+iterations=100,+inject=drain_credit:drain.credits \
  bad_framing:+test=data,+iterations=100,+inject=framing:where.a.header.was.due \
  bad_zero_flit:+test=data,+iterations=100,+inject=zero:without.a.core.reset \
  bad_stall:+test=data,+iterations=100,+inject=stall,+limit_us=40:watchdog \
  bad_discard:+test=core_reset_fill,+iterations=20,+inject=discard:met.a.closed.link \
  bad_lost:+test=core_reset_fill,+iterations=20,+inject=lost:was.lost \
  bad_credit_in_reset:+test=core_reset_fill,+iterations=2,+inject=credit_in_reset:after.rst_n.fell \
  bad_late_router:+test=noc_reset,+iterations=2,+inject=late_router:fill.credits,.not.64 \
  bad_early_credit:+test=noc_reset,+iterations=2,+inject=early_credit:first.fill.credit \
  bad_bist_credit:+test=bist,+inject=bist_credit:during.BIST \
  bad_bist_order:+test=bist,+inject=bist_order:BIST.operation \
  bad_bist_pass:+test=bist,+expect_fail=1:mbist_fail.is.0 \
  bad_bist_fault:+test=bist,+fault_instance=u_drain_fifo.g_macro[3],+fault_row=40,+fault_bit=7:mbist_fail.is.1 \
  bad_async_core:+test=reset_ctrl,+inject=async_core,+limit_us=100:between.clk.edges \
  bad_late_indication:+test=reset_ctrl,+inject=request_only:sees.the.core.reset \
  bad_pointer_jump:+test=data,+iterations=100,+inject=pointer_jump:reset.jump \
  bad_link_alone:+test=core_reset_fill,+iterations=2,+inject=link_alone:has.closed \
  bad_link_in_reset:+test=core_reset_fill,+iterations=2,+inject=link_alone:during.core.reset \
  bad_no_cut:+test=core_reset_drain,+iterations=20,+inject=no_cut:left.short \
  bad_tail_drop:+test=data,+iterations=100,+inject=tail_drop:still.waits \
  bad_slice_hang:+test=bist,+inject=slice_hang:did.not.finish \
  bad_late_bist:+test=bist_ignored,+inject=late_bist:late.mbist_start \
  bad_short_reset:+test=core_reset_drain,+iterations=100,+reset_ps=4000,+seed=26:.

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

VERILATOR_FLAGS := --binary --timing --top-module psb_cdc_unit_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --x-assign unique --x-initial unique \
  --build-jobs 1 --threads 1

$(CDC_UNIT_BIN): $(CDC_UNIT_SYNC) $(CDC_UNIT_RTL) $(CDC_UNIT_BENCH)
	mkdir -p $(CDC_UNIT_BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(dir $@) -o $(notdir $@) $^ \
	  > $(CDC_UNIT_BUILD)/build.log 2>&1 || (tail -40 $(CDC_UNIT_BUILD)/build.log; false)

$(CDC_UNIT_META): $(CDC_UNIT_SYNC_METASTABLE) $(CDC_UNIT_RTL) $(CDC_UNIT_BENCH)
	mkdir -p $(CDC_UNIT_BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(dir $@) -o $(notdir $@) $^ \
	  > $(CDC_UNIT_BUILD)/build_metastable.log 2>&1 || (tail -40 $(CDC_UNIT_BUILD)/build_metastable.log; false)

# A run passes when its log holds CDC UNIT PASS and no error. A run on a bad
# input passes when its check reports the error matched by the pattern after
# the second colon.
define cdc_unit_runs
	for run in $(2); do \
	  name=$${run%%:*}; rest=$${run#*:}; args=$$(echo $${rest%%:*} | tr ',' ' '); \
	  $(1) $$args +sync_window_ps=1250 +verilator+rand+reset+2 +verilator+seed+11 > $(CDC_UNIT_BUILD)/$$name.log 2>&1; \
	  if [ "$(3)" = PASS ]; then \
	    grep -q "^CDC UNIT PASS" $(CDC_UNIT_BUILD)/$$name.log && ! grep -q "rror" $(CDC_UNIT_BUILD)/$$name.log; \
	  else \
	    grep -q "^CDC UNIT ERROR.*$${rest#*:}" $(CDC_UNIT_BUILD)/$$name.log; \
	  fi; \
	  if [ $$? -eq 0 ]; then \
	    echo "pass  $$name"; \
	  else \
	    echo "FAIL  $$name (see $(CDC_UNIT_BUILD)/$$name.log)"; echo $$name >> $(CDC_UNIT_BUILD)/failed; \
	  fi; \
	done
endef

.PHONY: cdc-unit
cdc-unit: $(CDC_UNIT_BIN) $(CDC_UNIT_META)
	@rm -f $(CDC_UNIT_BUILD)/failed
	@$(call cdc_unit_runs,$(CDC_UNIT_BIN),$(CDC_UNIT_PASS),PASS)
	@$(call cdc_unit_runs,$(CDC_UNIT_META),$(CDC_UNIT_PASS_METASTABLE),PASS)
	@$(call cdc_unit_runs,$(CDC_UNIT_BIN),$(CDC_UNIT_FAIL),FAIL)
	@if [ -f $(CDC_UNIT_BUILD)/failed ]; then echo "CDC UNIT FAIL"; exit 1; else echo "CDC UNIT PASS"; fi
