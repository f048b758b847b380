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
	@$(STAMP) $@ $(ECO_BASE) $(wildcard $(ECO_PATCHES)) flow/eco_top.mk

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
