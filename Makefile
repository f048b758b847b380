# ============================================================================
# Makefile    Kiskadee-PSB build, test and sign-off
# ============================================================================

BUILD   ?= build
THREADS ?= 4
export BUILD THREADS

.PHONY: all rtl-lint bench bench-sim model synth place early signoff ci clean
all: gds-slice views-slice dplace-top check-slice check-top

# ----------------------------------------------------------------------------
# Includes by area
# ----------------------------------------------------------------------------

include tools/tools.mk
include flow/flow.mk
include flow/backend.mk
include flow/checks_final.mk
include flow/ir.mk
-include tb/tb.mk
-include model/model.mk
-include tb/slice/slice.mk
-include tb/top_unit/top_unit.mk
-include tb/cdc_unit/cdc_unit.mk

# ----------------------------------------------------------------------------
# Grouped targets
# ----------------------------------------------------------------------------

synth: synth-slice synth-top

place: place-slice place-top

# Constraints and taps of both levels before routing
early: views place-slice synth-top
	signoff run signoff/psb_slice.toml --early $(BUILD)/psb_slice/8_scan_stitch.def
	signoff run signoff/kiskadee_psb.toml --early $(BUILD)/kiskadee_psb/synth.v

# Full sign-off of both levels, slice first, each on its rebuilt layout
signoff: views final-slice gds-slice views-slice
	signoff run signoff/psb_slice.toml
	$(MAKE) dplace-top
	signoff run signoff/kiskadee_psb.toml

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*
