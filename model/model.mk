# ============================================================================
# model.mk    Protocol model checking runs
# ============================================================================

BUILD         ?= build
MODEL_DIR     := $(BUILD)/model
MODEL_SOURCE  := $(dir $(lastword $(MAKEFILE_LIST)))

RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16
MODEL_LIBS    := -lpthread
MODEL_THREADS := 2
MODEL_TIMEOUT := 300

MODEL_PASS    := No error found

# keep the default goal of the makefile that includes this one
MODEL_SAVED_GOAL := $(.DEFAULT_GOAL)

# ----------------------------------------------------------------------------
# One run: name, model, constant settings, expected result
# ----------------------------------------------------------------------------

# The model is copied with its constants set, generated, compiled and run. A
# run passes only when the checker ends with the expected result: no error for
# the design as specified, the named error for a broken variant. Runs are
# chained so that no more than MODEL_THREADS threads run at once.

define model_run
$(MODEL_DIR)/$(1).done: $(MODEL_SOURCE)$(2).m $(MODEL_SOURCE)model.mk | $(MODEL_DIR) $(MODEL_PREVIOUS)
	@echo "model $(1): $(2) $(3)"
	sed -e '' $(foreach setting,$(3),-e 's/^\(  $(word 1,$(subst =, ,$(setting))) *: *\)[^;]*;/\1$(word 2,$(subst =, ,$(setting)));/') \
	    $(MODEL_SOURCE)$(2).m > $(MODEL_DIR)/$(1).m
	$(foreach setting,$(3),grep -q '^  $(word 1,$(subst =, ,$(setting))) *: *$(word 2,$(subst =, ,$(setting)));' $(MODEL_DIR)/$(1).m &&) true
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c $(MODEL_LIBS)
	status=0; timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$$$?; \
	if [ "$(4)" = "$(MODEL_PASS)" ]; then \
	  test $$$$status -eq 0 && grep -qF "$(MODEL_PASS)" $(MODEL_DIR)/$(1).log; \
	else \
	  test $$$$status -ne 0 && grep -qF '$(4)' $(MODEL_DIR)/$(1).log; \
	fi || { tail -n 20 $(MODEL_DIR)/$(1).log; echo "model $(1): expected '$(4)', exit status $$$$status"; exit 1; }
	grep -E 'states, .* rules fired' $(MODEL_DIR)/$(1).log
	touch $$@

MODEL_DONE     += $(MODEL_DIR)/$(1).done
MODEL_PREVIOUS := $(MODEL_DIR)/$(1).done
endef

MODEL_PREVIOUS :=

# ----------------------------------------------------------------------------
# Design as specified
# ----------------------------------------------------------------------------

$(eval $(call model_run,messages,psb_messages,RESET_BUDGET=0,$(MODEL_PASS)))
$(eval $(call model_run,messages_reset,psb_messages,RESET_LEAST=1,$(MODEL_PASS)))
$(eval $(call model_run,pipeline,psb_pipeline,,$(MODEL_PASS)))
$(eval $(call model_run,pipeline_lanes4,psb_pipeline,LANES=4,$(MODEL_PASS)))

# ----------------------------------------------------------------------------
# Distances reached: none inside the hold window, each one beyond it
# ----------------------------------------------------------------------------

$(eval $(call model_run,distance4,psb_pipeline,WITNESS_DISTANCE=4,$(MODEL_PASS)))
$(eval $(call model_run,distance5,psb_pipeline,WITNESS_DISTANCE=5,witness: distance reached))
$(eval $(call model_run,distance6,psb_pipeline,WITNESS_DISTANCE=6,witness: distance reached))
$(eval $(call model_run,distance7,psb_pipeline,WITNESS_DISTANCE=7,witness: distance reached))
$(eval $(call model_run,lanes4_distance5,psb_pipeline,LANES=4 WITNESS_DISTANCE=5,$(MODEL_PASS)))
$(eval $(call model_run,lanes4_distance6,psb_pipeline,LANES=4 WITNESS_DISTANCE=6,witness: distance reached))
$(eval $(call model_run,lanes4_distance7,psb_pipeline,LANES=4 WITNESS_DISTANCE=7,witness: distance reached))
$(eval $(call model_run,lanes4_distance8,psb_pipeline,LANES=4 WITNESS_DISTANCE=8,witness: distance reached))

# ----------------------------------------------------------------------------
# Broken variants: each check is seen to fail
# ----------------------------------------------------------------------------

$(eval $(call model_run,no_early_discard,psb_messages,DISCARD_EARLY_HEADERS=false,fill data flit where a header was expected))
$(eval $(call model_run,idle_counts_waiting,psb_messages,IDLE_IGNORES_WAITING=false,deadlock))
$(eval $(call model_run,drain_early,psb_messages,DRAIN_WAITS_WRITEBACK=false,drained row misses an accepted update))
$(eval $(call model_run,shrink_unfilled,psb_messages,SHRINK_WAITS_FILL=false,every slot in exactly one region))
$(eval $(call model_run,config_not_empty,psb_messages,CONFIG_WAITS_EMPTY=false,every slot in exactly one region))
$(eval $(call model_run,config_after_lookahead,psb_messages,CONFIG_AFTER_LOOKAHEAD=false,deadlock))
$(eval $(call model_run,partial_tiles,psb_messages,WHOLE_TILE_PACKETS=false,deadlock))
$(eval $(call model_run,whole_packet_allocation,psb_messages,ALLOCATE_BY_ROW=false,deadlock))

$(eval $(call model_run,hold3,psb_pipeline,HOLD_WINDOW=3,update read misses an earlier update))
$(eval $(call model_run,no_stage9_forward,psb_pipeline,FORWARD_STAGE9=false,update read misses an earlier update))
$(eval $(call model_run,no_copy_forward,psb_pipeline,FORWARD_COPY=false,update read misses an earlier update))
$(eval $(call model_run,late_write,psb_pipeline,WRITE_FROM_COPY=true,result in the macro by cycle 10))
$(eval $(call model_run,drain6,psb_pipeline,DRAIN_DELAY=6,drain read misses an update issued before the shrink))
$(eval $(call model_run,fill_no_yield,psb_pipeline,FILL_YIELDS=false,two writes to one bank at one edge))
$(eval $(call model_run,filled_bypass,psb_pipeline,FILLED_BYPASS=true,update read of a row not yet filled))
$(eval $(call model_run,lanes4_drain7,psb_pipeline,LANES=4 DRAIN_DELAY=7,drain read misses an update issued before the shrink))
$(eval $(call model_run,lanes4_hold4,psb_pipeline,LANES=4 HOLD_WINDOW=4,update read misses an earlier update))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

$(MODEL_DIR):
	mkdir -p $@

.PHONY: model model-clean

model: $(MODEL_DONE)

model-clean:
	rm -rf $(MODEL_DIR)

.DEFAULT_GOAL := $(MODEL_SAVED_GOAL)
