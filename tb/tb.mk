# ============================================================================
# tb.mk    Top-level testbench runs in both simulators
# ============================================================================

# The four-state simulator's command line, SIM_FOUR_STATE_RUN and
# SIM_RANDOM_STATE, comes from the tool include.
SIM_VERILATOR       ?= verilator
SIM_VERILATOR_FLAGS ?= --binary --timing -Wno-fatal --timescale 1ns/1ps

BENCH_BUILD  ?= $(BUILD)/bench
BENCH_DESIGN := designs/kiskadee_psb.json
BENCH_RUNS   := tb/runs.txt
BENCH_PERIOD := 1.0
BENCH_JOBS   ?= 2
BENCH_TOP    ?= psb_tb

# Plusargs added to every run, empty for the runs as listed
BENCH_PLUSARGS ?=

# RTL and bench files in the order of the design description
BENCH_RTL   = $(shell $(or $(PYTHON),python3) -c "import json; print(' '.join(json.load(open('$(BENCH_DESIGN)'))['files']))")
BENCH_FILES = $(shell $(or $(PYTHON),python3) -c "import json; print(' '.join(json.load(open('$(BENCH_DESIGN)'))['bench']['files']))")

.PHONY: bench bench-sim bench-lanes4 bench-lanes4-sim check-lanes4-cases

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------

$(BENCH_BUILD)/verilator/psb_tb: $(BENCH_DESIGN) $(BENCH_RTL) $(BENCH_FILES)
	@mkdir -p $(BENCH_BUILD)/verilator
	$(SIM_VERILATOR) $(SIM_VERILATOR_FLAGS) -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS) --top $(BENCH_TOP) \
	  -Mdir $(BENCH_BUILD)/verilator -o psb_tb $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_BUILD)/verilator/build.log 2>&1 \
	  || { tail -30 $(BENCH_BUILD)/verilator/build.log; exit 1; }

# A run passes when its last line, after the simulator's own report lines,
# is BENCH PASS and it exits with status 0.
bench: $(BENCH_BUILD)/verilator/psb_tb
	@status=0; number=0; total=0; \
	while IFS= read -r arguments; do \
	  [ -z "$$arguments" ] && continue; \
	  number=$$((number + 1)); \
	  log=$(BENCH_BUILD)/verilator/run$$number.log; \
	  start=$$(date +%s%N); \
	  $(BENCH_BUILD)/verilator/psb_tb $$arguments $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; code=$$?; \
	  time=$$((($$(date +%s%N) - start) / 1000000)); total=$$((total + time)); \
	  last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-70s PASS %6d ms\n' "$$arguments" $$time; \
	  else \
	    printf '%-70s FAIL %6d ms  %s\n' "$$arguments" $$time "$$(grep -m1 'BENCH FAIL\|%Error' $$log)"; status=1; \
	  fi; \
	done < $(BENCH_RUNS); \
	echo "bench: $$number runs in $$total ms"; exit $$status

# ----------------------------------------------------------------------------
# The simulator
# ----------------------------------------------------------------------------

$(BENCH_BUILD)/sim/files.f: $(BENCH_DESIGN) $(BENCH_RTL) $(BENCH_FILES)
	@mkdir -p $(BENCH_BUILD)/sim
	@printf '%s\n' $(BENCH_RTL) $(BENCH_FILES) > $@

# Runs that ask for a random start state in Verilator get one here too.
bench-sim: $(BENCH_BUILD)/sim/files.f
	@status=0; number=0; total=0; \
	while IFS= read -r arguments; do \
	  [ -z "$$arguments" ] && continue; \
	  number=$$((number + 1)); \
	  log=$(BENCH_BUILD)/sim/run$$number.log; \
	  seed=$$(echo "$$arguments" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); seed=$${seed:-1}; \
	  random=""; case "$$arguments" in *rand+reset+2*) random="$(SIM_RANDOM_STATE)";; esac; \
	  start=$$(date +%s%N); \
	  $(SIM_FOUR_STATE_RUN) $$arguments $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; code=$$?; \
	  time=$$((($$(date +%s%N) - start) / 1000000)); total=$$((total + time)); \
	  last=$$(grep -v '^$$' $$log | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-70s PASS %6d ms\n' "$$arguments" $$time; \
	  else \
	    printf '%-70s FAIL %6d ms  %s\n' "$$arguments" $$time "$$(grep -m1 'BENCH FAIL\|rror' $$log)"; status=1; \
	  fi; \
	done < $(BENCH_RUNS); \
	echo "bench-sim: $$number runs in $$total ms"; exit $$status

# ----------------------------------------------------------------------------
# Four lanes
# ----------------------------------------------------------------------------

# The top takes LANES, but its slices are instantiated without it and keep
# their own default. Verilator overrides only the top module's parameters and
# stops at a defparam below the first level, so these runs compile copies of
# the top and slice sources whose LANES default is 4. Nothing else in the
# copies differs, and every module that takes LANES prints the value it was
# elaborated with.
LANES4_BUILD   ?= $(BUILD)/bench-lanes4
LANES4_SOURCES ?= rtl/top/kiskadee_psb.sv rtl/slice/psb_slice.sv
LANES4_RTL_DIR ?= rtl
LANES4_RUNS    ?= $(BENCH_RUNS)
LANES4_SPACING ?= tb/lanes4/runs.txt
LANES4_PROBES  := 12

LANES4_RTL   = $(foreach file,$(BENCH_RTL),$(if $(filter $(file),$(LANES4_SOURCES)),$(LANES4_BUILD)/$(file),$(patsubst rtl/%,$(LANES4_RTL_DIR)/%,$(file))))
LANES4_FILES = $(BENCH_FILES) tb/lanes4/psb_lanes_probe.sv
LANES4_MAKE  = $(MAKE) --no-print-directory BENCH_RTL="$(LANES4_RTL)" BENCH_PLUSARGS=+lanes=4

# The spacing bench takes the place of the top-level bench in its own build.
SPACING_FILES = $(filter-out tb/psb_tb.sv,$(LANES4_FILES)) tb/lanes4/psb_lanes4_tb.sv

# $(call lanes4_figures,RUN LIST,LOG DIRECTORY)
lanes4_figures = $(PYTHON) tb/lanes4/lanes4_figures.py --lanes 4 --probes $(LANES4_PROBES) --runs $(1) \
                 $(foreach number,$(shell seq 1 $(shell grep -c . $(1))),$(2)/run$(number).log)

# Exactly one line of each copy may change.
$(LANES4_BUILD)/rtl/%.sv: $(LANES4_RTL_DIR)/%.sv
	@mkdir -p $(@D)
	@sed 's/^\( *parameter int LANES *= *\)8\>/\14/' $< > $@
	@if [ "$$(diff $< $@ | grep -c '^>')" != 1 ]; then echo "$<: no single LANES default of 8"; rm -f $@; exit 1; fi

# The top-level runs, then the spacing runs, each judged on its figures
bench-lanes4: $(LANES4_RTL)
	@status=0; \
	if [ -n "$(LANES4_RUNS)" ]; then \
	  $(LANES4_MAKE) bench BENCH_BUILD=$(LANES4_BUILD) BENCH_RUNS=$(LANES4_RUNS) BENCH_FILES="$(LANES4_FILES)" \
	    || status=1; \
	  $(call lanes4_figures,$(LANES4_RUNS),$(LANES4_BUILD)/verilator) || status=1; \
	fi; \
	if [ -n "$(LANES4_SPACING)" ]; then \
	  $(LANES4_MAKE) bench BENCH_BUILD=$(LANES4_BUILD)/spacing BENCH_RUNS=$(LANES4_SPACING) \
	    BENCH_FILES="$(SPACING_FILES)" BENCH_TOP=psb_lanes4_tb || status=1; \
	  $(call lanes4_figures,$(LANES4_SPACING),$(LANES4_BUILD)/spacing/verilator) || status=1; \
	fi; \
	exit $$status

# The same runs in the four-state simulator
bench-lanes4-sim: $(LANES4_RTL)
	@status=0; \
	if [ -n "$(LANES4_RUNS)" ]; then \
	  $(LANES4_MAKE) bench-sim BENCH_BUILD=$(LANES4_BUILD) BENCH_RUNS=$(LANES4_RUNS) BENCH_FILES="$(LANES4_FILES)" \
	    || status=1; \
	  $(call lanes4_figures,$(LANES4_RUNS),$(LANES4_BUILD)/sim) || status=1; \
	fi; \
	if [ -n "$(LANES4_SPACING)" ]; then \
	  $(LANES4_MAKE) bench-sim BENCH_BUILD=$(LANES4_BUILD)/spacing BENCH_RUNS=$(LANES4_SPACING) \
	    BENCH_FILES="$(SPACING_FILES)" BENCH_TOP=psb_lanes4_tb || status=1; \
	  $(call lanes4_figures,$(LANES4_SPACING),$(LANES4_BUILD)/spacing/sim) || status=1; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Four-lane faulty cases
# ----------------------------------------------------------------------------

# Each case must fail on a line that its expect file gives. A sources file
# names the only sources set to four lanes for the top-level runs in the
# case's list. An RTL patch is applied to a copy of rtl/ for the spacing
# runs. A workload file is a run transcript for the figure check alone.
LANES4_CASES    = $(patsubst tests/cases/%/expect,%,$(sort $(wildcard tests/cases/lanes4_*/expect)))
LANES4_CASE_DIR = $(LANES4_BUILD)/cases

define lanes4_case
	@mkdir -p $(LANES4_CASE_DIR)
	@if $(MAKE) --no-print-directory lanes4-case-$(1) > $(LANES4_CASE_DIR)/$(1).log 2>&1; then \
	    echo "$(1): the check passed a faulty input"; exit 1; \
	elif ! grep -qE -f tests/cases/$(1)/expect $(LANES4_CASE_DIR)/$(1).log; then \
	    tail -n 20 $(LANES4_CASE_DIR)/$(1).log; echo "$(1): failed, but not on the expected line"; exit 1; \
	else \
	    echo "$(1): failed as it must:"; grep -m 3 -E -f tests/cases/$(1)/expect $(LANES4_CASE_DIR)/$(1).log | sed 's/^/    /'; \
	fi

endef

lanes4-case-%:
	@case=tests/cases/$*; build=$(LANES4_CASE_DIR)/$*; \
	if [ -f $$case/sources ]; then \
	    $(MAKE) --no-print-directory bench-lanes4 LANES4_BUILD=$$build LANES4_SPACING= \
	      LANES4_SOURCES="$$(cat $$case/sources)" LANES4_RUNS=$$case/runs.txt; \
	elif [ -f $$case/rtl.patch ]; then \
	    rm -rf $$build && mkdir -p $$build && cp -r rtl $$build/rtl && patch -s -p1 -d $$build < $$case/rtl.patch \
	      && $(MAKE) --no-print-directory bench-lanes4 LANES4_BUILD=$$build/build LANES4_RTL_DIR=$$build/rtl \
	           LANES4_RUNS=; \
	elif [ -f $$case/workload.txt ]; then \
	    $(PYTHON) tb/lanes4/lanes4_figures.py --lanes 4 --probes $(LANES4_PROBES) --runs $$case/runs.txt \
	      $$case/workload.txt; \
	else \
	    echo "$*: no sources, patch or workload file"; exit 1; \
	fi

check-lanes4-cases:
	@if [ -z "$(LANES4_CASES)" ]; then echo "check-lanes4-cases: no case found"; exit 1; fi
	$(foreach case,$(LANES4_CASES),$(call lanes4_case,$(case)))

# ----------------------------------------------------------------------------
# Reset faulty cases
# ----------------------------------------------------------------------------

# Each case applies its RTL patch to a copy of rtl/, runs the bench runs that
# it lists, and must fail on every line that its expect file gives.
RESET_CASES    = $(patsubst tests/cases/%/expect,%,$(sort $(wildcard tests/cases/resets_*/expect)))
RESET_CASE_DIR = $(BENCH_BUILD)/reset_cases

.PHONY: check-reset-cases
check-reset-cases:
	@if [ -z "$(RESET_CASES)" ]; then echo "check-reset-cases: no case found"; exit 1; fi
	@status=0; \
	for case in $(RESET_CASES); do \
	    build=$(RESET_CASE_DIR)/$$case; \
	    rm -rf $$build && mkdir -p $$build && cp -r rtl $$build/rtl \
	      && patch -s -p1 -d $$build < tests/cases/$$case/rtl.patch \
	      || { echo "$$case: the patch does not apply"; status=1; continue; }; \
	    if $(MAKE) --no-print-directory bench BENCH_BUILD=$$build/bench BENCH_RUNS=tests/cases/$$case/runs.txt \
	         BENCH_RTL="$(patsubst rtl/%,$$build/rtl/%,$(BENCH_RTL))" > $$build/bench.log 2>&1; then \
	        echo "$$case: the bench passed a faulty design"; status=1; continue; \
	    fi; \
	    missing=0; \
	    while IFS= read -r line; do \
	        [ -z "$$line" ] && continue; \
	        cat $$build/bench/verilator/run*.log | grep -qE "$$line" || { echo "$$case: no line matches $$line"; missing=1; }; \
	    done < tests/cases/$$case/expect; \
	    if [ $$missing -eq 0 ]; then \
	        echo "$$case: failed as it must:"; cat $$build/bench/verilator/run*.log | grep -m 3 -E -f tests/cases/$$case/expect | sed 's/^/    /'; \
	    else \
	        tail -n 15 $$build/bench.log; status=1; \
	    fi; \
	done; \
	exit $$status
