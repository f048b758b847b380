# ============================================================================
# mtbf.mk    Synchronizer flop metastability and crossing MTBF
# ============================================================================

PYTHON       ?= python3
BUILD        ?= build
THREADS      ?= 4
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

MTBF_DIR          = $(BUILD)/mtbf
MTBF_KIT         ?= $(or $(PDK_ROOT),/opt/pdk)/asap7
MTBF_CELL        ?= SDFHx1_ASAP7_75t_L
MTBF_LIB         ?= $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
MTBF_SLACK       ?= $(BUILD)/signoff/kiskadee_psb_eco/timing/func/SS/sta.tsv
MTBF_SLACK_1100  ?= $(BUILD)/signoff/kiskadee_psb_1100/timing/func/SS/sta.tsv
MTBF_FAR          = 3e-15,1e-13

# The cell's netlist with renamed transistors and the run files are written
# outside the repository, because they are derived from the kit's files
MTBF_WORK        ?= /tmp/kiskadee-psb-mtbf

MTBF_SOURCES = scripts/mtbf/sweep.py scripts/mtbf/sync_flop.sp
MTBF_SWEEP   = $(PYTHON) scripts/mtbf/sweep.py --kit $(MTBF_KIT) --threads $(THREADS)
MTBF_TABLE   = $(PYTHON) scripts/mtbf/table.py --liberty $(MTBF_LIB) --cell $(MTBF_CELL) \
               --crossings scripts/mtbf/crossings.toml

.PHONY: mtbf mtbf-layout mtbf-layout-1100 mtbf-tt mtbf-dff mtbf-reltol mtbf-slave

# ----------------------------------------------------------------------------
# Sweeps by corner
# ----------------------------------------------------------------------------

$(MTBF_DIR)/SS/%.csv: $(MTBF_SOURCES)
	$(MTBF_SWEEP) --corner SS --cell $* --work $(MTBF_WORK)/SS/$* --out $@

$(MTBF_DIR)/TT/%.csv: $(MTBF_SOURCES)
	$(MTBF_SWEEP) --corner TT --cell $* --work $(MTBF_WORK)/TT/$* --out $@

# A threefold tighter relative tolerance, to show that the fitted tau does
# not come from the simulator's default accuracy. At a tenfold tighter one
# the step control stalled (over ten minutes for one point of the rising
# edge), and a whole sweep stalled after the output had settled, so only
# the SS sweep's capture-side offsets from 3e-15 to 1e-13 s are run again,
# about its balance points.
$(MTBF_DIR)/SS-reltol/%.csv: $(MTBF_DIR)/SS/%.csv scripts/mtbf/recheck.py $(MTBF_SOURCES)
	$(PYTHON) scripts/mtbf/recheck.py --reference $< --corner SS --cell $* --kit $(MTBF_KIT) \
	    --threads $(THREADS) --options reltol=3e-4 --deltas $(MTBF_FAR) \
	    --work $(MTBF_WORK)/SS-reltol/$* --out $@

# The clock falls 80 ps after the edge, so that a deeply metastable master
# hands over to the slave latch, whose own tau then sets the delay
$(MTBF_DIR)/SS-high80/%.csv: $(MTBF_SOURCES)
	$(MTBF_SWEEP) --corner SS --cell $* --high 80e-12 --work $(MTBF_WORK)/SS-high80/$* --out $@

# Clock to output at half supply, and the output's last exit from the band
# between a quarter and three quarters of the supply
$(MTBF_DIR)/%.fit.json: $(MTBF_DIR)/%.csv scripts/mtbf/fit.py
	$(PYTHON) scripts/mtbf/fit.py $< --measure tcq_s --out $@

$(MTBF_DIR)/%.band.json: $(MTBF_DIR)/%.csv scripts/mtbf/fit.py
	$(PYTHON) scripts/mtbf/fit.py $< --measure band_exit_s --out $@

# The tighter run is also fitted, with the SS sweep, further from the
# balance point
$(MTBF_DIR)/%.far.json: $(MTBF_DIR)/%.csv scripts/mtbf/fit.py
	$(PYTHON) scripts/mtbf/fit.py $< --measure tcq_s --window $(MTBF_FAR) --out $@

$(MTBF_DIR)/%.farband.json: $(MTBF_DIR)/%.csv scripts/mtbf/fit.py
	$(PYTHON) scripts/mtbf/fit.py $< --measure band_exit_s --window $(MTBF_FAR) --out $@

.PRECIOUS: $(MTBF_DIR)/SS/%.csv $(MTBF_DIR)/TT/%.csv $(MTBF_DIR)/SS-reltol/%.csv \
           $(MTBF_DIR)/SS-high80/%.csv

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

MTBF_FITS = $(MTBF_DIR)/SS/$(MTBF_CELL).fit.json $(MTBF_DIR)/SS/$(MTBF_CELL).band.json

# SS fits and the crossings' MTBF from the kit's Liberty, with the fit of
# the larger tau
mtbf: $(MTBF_FITS) scripts/mtbf/table.py scripts/mtbf/crossings.toml
	$(MTBF_TABLE) $(addprefix --fit ,$(MTBF_FITS)) --out $(MTBF_DIR)/table.txt

# The same with the stage to stage setup slack of a layout's sign-off
# timing at SS, release 1.1's and the grade's
mtbf-layout: $(MTBF_FITS) $(MTBF_SLACK)
	$(MTBF_TABLE) $(addprefix --fit ,$(MTBF_FITS)) --stage-slack $(MTBF_SLACK) \
	    --stage-grade "1.0 GHz" --out $(MTBF_DIR)/table_layout.txt

mtbf-layout-1100: $(MTBF_FITS) $(MTBF_SLACK_1100)
	$(MTBF_TABLE) $(addprefix --fit ,$(MTBF_FITS)) --stage-slack $(MTBF_SLACK_1100) \
	    --stage-grade "1.1 GHz" --out $(MTBF_DIR)/table_layout_1100.txt

mtbf-tt: $(MTBF_DIR)/TT/$(MTBF_CELL).fit.json $(MTBF_DIR)/TT/$(MTBF_CELL).band.json

# The synthesized netlist's flop, before the scan swap
mtbf-dff: $(MTBF_DIR)/SS/DFFHQNx1_ASAP7_75t_L.fit.json $(MTBF_DIR)/SS/DFFHQNx1_ASAP7_75t_L.band.json

mtbf-reltol: $(foreach run,SS SS-reltol,$(foreach fit,far farband,$(MTBF_DIR)/$(run)/$(MTBF_CELL).$(fit).json))

# Only the band exit tells here, because the falling clock kicks the output
# across half supply while the slave latch is still undecided
mtbf-slave: $(MTBF_DIR)/SS-high80/$(MTBF_CELL).band.json
