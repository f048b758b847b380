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
include flow/handoff.mk
include flow/eco_top.mk
include flow/grade_1100.mk
include flow/grade_1100_checks.mk
include flow/grade_1100_spare.mk
include flow/spare_checks.mk
include flow/mtbf.mk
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

# Extra options of the sign-off runs, such as -j 8 or --record
SIGNOFF_FLAGS ?=

# Full sign-off of both levels, slice first, each on its rebuilt layout,
# then the project's own checks on the final netlists and layouts. The own
# checks run whatever the top's verdict, every one even when another fails.
# Release 1.1's ECO is then built from the rebuilt top and signed off in
# its own configuration. make fails if any sign-off or own check does.
signoff: views final-slice gds-slice views-slice
	signoff run signoff/psb_slice.toml $(SIGNOFF_FLAGS)
	$(MAKE) final-top gds-top
	status=0; signoff run signoff/kiskadee_psb.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) signoff-eco || status=1; exit $$status

FINAL_NETLISTS = SCAN_SLICE_NETLIST=$(BUILD)/psb_slice/final.v \
                 SCAN_TOP_NETLIST=$(BUILD)/kiskadee_psb/final.v \
                 SCAN_TOP_SLICE_NETLIST=$(BUILD)/psb_slice/final.v \
                 XCHECK_TOP_NETLIST=$(BUILD)/kiskadee_psb/final.v \
                 XCHECK_TOP_SLICE_NETLIST=$(BUILD)/psb_slice/final.v

OWN_CHECKS = scan-sim-slice scan-sim-top xcheck-slice xcheck-top flat-timing \
             check-final-slice check-final-top bump-sources-check ir-feed-sources-check \
             ir-feed-slice ir-combined-grid bench-lanes4 bench-lanes4-sim
OWN_CASES  = check-own-faults check-own-faults-top check-own-faults-flat check-final-cases \
             ir-cases check-lanes4-cases check-reset-cases worst-paths-case

.PHONY: own-checks
own-checks:
	@failed=""; \
	for target in $(OWN_CHECKS) $(OWN_CASES); do \
	    echo "=== $$target"; \
	    $(MAKE) --no-print-directory $(FINAL_NETLISTS) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*
