# ============================================================================
# slice.mk    Slice unit testbenches
# ============================================================================

SLICE_VERILATOR ?= verilator
SLICE_BUILD     ?= build/slice-unit
SLICE_JOBS      ?= 2

SLICE_UNIT_RTL := \
  rtl/lib/psb_clock_gate.sv \
  rtl/lib/psb_sram_128x64.sv \
  rtl/slice/psb_fp32_add.sv \
  rtl/slice/psb_lane.sv \
  rtl/slice/psb_slice_datapath.sv \
  rtl/slice/psb_slice_memory.sv \
  rtl/slice/psb_slice_bist.sv \
  rtl/slice/psb_slice.sv

SLICE_MODELS := \
  tb/models/psb_sim_pkg.sv \
  tb/models/icg_asap7.v \
  tb/models/fakeregfile_128x64.v

SLICE_ADDER_FILES := \
  tb/models/icg_asap7.v \
  rtl/lib/psb_clock_gate.sv \
  rtl/slice/psb_fp32_add.sv \
  tb/slice/psb_fp32_reference_pkg.sv \
  tb/slice/psb_fp32_add_tb.sv

SLICE_MODEL_FILES := \
  tb/models/psb_sim_pkg.sv \
  tb/models/icg_asap7.v \
  tb/models/fakeregfile_128x64.v \
  tb/models/fakeregfile_64x64.v \
  tb/slice/psb_models_tb.sv

SLICE_BENCH_FILES := \
  $(SLICE_MODELS) \
  $(SLICE_UNIT_RTL) \
  tb/slice/psb_fp32_reference_pkg.sv \
  tb/slice/psb_slice_tb.sv

SLICE_VERILATOR_FLAGS := --binary --timing --assert --timescale 1ns/1ps --quiet -j $(SLICE_JOBS)

# The testbench instantiates the slice without parameters, as the sign-off's
# mutant builds require, so the four-lane runs compile a copy of the slice
# whose LANES default is 4. Exactly one line of the copy may change.
SLICE_LANES4_COPY  := $(SLICE_BUILD)/lanes4-rtl/psb_slice.sv
SLICE_LANES4_FILES := $(patsubst rtl/slice/psb_slice.sv,$(SLICE_LANES4_COPY),$(SLICE_BENCH_FILES))

$(SLICE_LANES4_COPY): rtl/slice/psb_slice.sv
	@mkdir -p $(@D)
	@sed 's/^\( *parameter int LANES *= *\)8\>/\14/' $< > $@
	@if [ "$$(diff $< $@ | grep -c '^>')" != 1 ]; then echo "$<: no single LANES default of 8"; rm -f $@; exit 1; fi

# ----------------------------------------------------------------------------
# Build and run one bench: name, top, files, extra flags
# ----------------------------------------------------------------------------

define slice_bench
	rm -rf $(SLICE_BUILD)/$(1)
	mkdir -p $(SLICE_BUILD)/$(1)
	$(SLICE_VERILATOR) $(SLICE_VERILATOR_FLAGS) $(4) --top-module $(2) -Mdir $(SLICE_BUILD)/$(1) $(3)
	$(SLICE_BUILD)/$(1)/V$(2)
endef

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

.PHONY: slice-unit slice-unit-models slice-unit-adder slice-unit-lanes8 slice-unit-lanes4

slice-unit: slice-unit-models slice-unit-adder slice-unit-lanes8 slice-unit-lanes4

slice-unit-models:
	$(call slice_bench,models,psb_models_tb,$(SLICE_MODEL_FILES),)

slice-unit-adder:
	$(call slice_bench,adder,psb_fp32_add_tb,$(SLICE_ADDER_FILES),)

slice-unit-lanes8:
	$(call slice_bench,lanes8,psb_slice_tb,$(SLICE_BENCH_FILES),-GLANES=8)

slice-unit-lanes4: $(SLICE_LANES4_COPY)
	$(call slice_bench,lanes4,psb_slice_tb,$(SLICE_LANES4_FILES),-GLANES=4)

# ----------------------------------------------------------------------------
# Injected faults
# ----------------------------------------------------------------------------

# Each fault is a sed edit of a copy of one source file, and the bench must
# fail on it: name, source file, sed expression, top, bench files, flags.
define slice_fault
	rm -rf $(SLICE_BUILD)/fault-$(1)
	mkdir -p $(SLICE_BUILD)/fault-$(1)
	sed "$(3)" $(2) > $(SLICE_BUILD)/fault-$(1)/$(notdir $(2))
	! cmp -s $(2) $(SLICE_BUILD)/fault-$(1)/$(notdir $(2))
	$(SLICE_VERILATOR) $(SLICE_VERILATOR_FLAGS) $(6) --top-module $(4) -Mdir $(SLICE_BUILD)/fault-$(1) \
	  $(filter-out $(2),$(5)) $(SLICE_BUILD)/fault-$(1)/$(notdir $(2))
	if $(SLICE_BUILD)/fault-$(1)/V$(4) > $(SLICE_BUILD)/fault-$(1)/run.log 2>&1; then \
	  echo "fault $(1): not detected"; exit 1; \
	else \
	  echo "fault $(1): detected"; grep -m 2 FAIL $(SLICE_BUILD)/fault-$(1)/run.log; \
	fi
endef

.PHONY: slice-unit-faults

slice-unit-faults: $(SLICE_LANES4_COPY)
	$(call slice_fault,rounding,rtl/slice/psb_fp32_add.sv,s/normalize_significand\[3\] | //,psb_fp32_add_tb,$(SLICE_ADDER_FILES),)
	$(call slice_fault,forward-result,rtl/slice/psb_slice_datapath.sv,s/result_hit   = result_valid/result_hit   = 1'b0/,psb_slice_tb,$(SLICE_BENCH_FILES),-GLANES=8)
	$(call slice_fault,forward-copy,rtl/slice/psb_slice_datapath.sv,s/copy_hit     = copy_valid/copy_hit     = 1'b0/,psb_slice_tb,$(SLICE_LANES4_FILES),-GLANES=4)
	$(call slice_fault,model-hold,tb/models/fakeregfile_64x64.v,s/    if (ren_in) begin/    if (1'b1) begin/,psb_models_tb,$(SLICE_MODEL_FILES),)
	$(call slice_fault,bist-compare,rtl/slice/psb_slice_bist.sv,s/fail <= 1'b1/fail <= 1'b0/,psb_slice_tb,$(SLICE_BENCH_FILES),-GLANES=8)
	$(call slice_fault,bist-result-hold,rtl/slice/psb_slice_bist.sv,s/check_pending <= (state == RUN) \& /check_pending <= /,psb_slice_tb,$(SLICE_BENCH_FILES),-GLANES=8)
	$(call slice_fault,bist-restart-clear,rtl/slice/psb_slice_bist.sv,s/if (state == IDLE) begin/if (1'b0) begin/,psb_slice_tb,$(SLICE_BENCH_FILES),-GLANES=8)
	$(call slice_fault,bist-restart-row,rtl/slice/psb_slice_bist.sv,s/^            row         <= 7'd0;$$/            row         <= row;/,psb_slice_tb,$(SLICE_BENCH_FILES),-GLANES=8)
	$(call slice_fault,bist-port-release,rtl/slice/psb_slice_bist.sv,s/test_read_enable  = (state == RUN) \& /test_read_enable  = /,psb_slice_tb,$(SLICE_BENCH_FILES),-GLANES=8)
	$(call slice_fault,drain-port-idle,rtl/slice/psb_slice_datapath.sv,s/= drain_read \& /= 1'b1 \& /,psb_slice_tb,$(SLICE_LANES4_FILES),-GLANES=4)
