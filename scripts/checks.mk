# ==============================================================================
# checks.mk    Own checks beyond sign-off
# ==============================================================================

# Every check reads the database of CHECK_STAGE, the placed one until the
# flow routes: make edc_tile.loads CHECK_STAGE=9_final
CHECK_STAGE ?= 5_place
CHECKS      := build/checks
CHECK_SHELL := openroad -exit -no_init -no_splash -threads 3
CHECK_STA   := sta -no_init -no_splash -threads 3 -exit
CHECK_PY    := /usr/bin/python3
KIT_LIB     := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: edc_tile.loads vandalia_edc.loads edc_tile.latency vandalia_edc.latency
.PHONY: xprop edc_tile.scan_sim vandalia_edc.scan_sim flat_timing flat_timing.placed checks
.PHONY: edc_tile.floorplan_check vandalia_edc.floorplan_check edc_tile.slvt vandalia_edc.slvt

checks: edc_tile.loads vandalia_edc.loads vandalia_edc.latency xprop \
        edc_tile.scan_sim vandalia_edc.scan_sim \
        edc_tile.floorplan_check vandalia_edc.floorplan_check edc_tile.slvt vandalia_edc.slvt

# The checks read the flow's databases but never name them as prerequisites,
# because that would start the flow in a checkout where another stage is
# running. A missing database fails the check.
define database
$(if $(wildcard build/$(1)/$(CHECK_STAGE).odb),build/$(1)/$(CHECK_STAGE).odb,$(error build/$(1)/$(CHECK_STAGE).odb is missing))
endef

# ------------------------------------------------------------------------------
# Netlists of the checked databases
# ------------------------------------------------------------------------------

# Rewritten only when the netlist changes, so that a simulation is built
# again only then
$(CHECKS)/edc_tile.v $(CHECKS)/vandalia_edc.v: $(CHECKS)/%.v: FORCE
	@mkdir -p $(CHECKS)
	DATABASE=$(call database,$*) NETLIST=$@.new $(CHECK_SHELL) -log $(CHECKS)/$*.netlist.log \
	    tests/scan/write_netlist.tcl > /dev/null
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# ------------------------------------------------------------------------------
# Floorplan, scan and threshold targets
# ------------------------------------------------------------------------------

# LEVEL.check in the Makefile holds CI to the placed databases. These rules
# read CHECK_STAGE, so the same script also judges the final ones.
edc_tile.floorplan_check vandalia_edc.floorplan_check: %.floorplan_check:
	@mkdir -p $(CHECKS)
	LEVEL=$* DATABASE=$(call database,$*) $(CHECK_SHELL) scripts/check_floorplan.tcl \
	    | tee $(CHECKS)/$*.floorplan.rpt

# Sign-off measures no threshold mix, so this report is the judge of the
# SLVT limit.
edc_tile.slvt vandalia_edc.slvt: %.slvt:
	@mkdir -p $(CHECKS)
	LEVEL=$* DATABASE=$(call database,$*) SLVT_REPORT=$(CHECKS)/$*.slvt.rpt $(CHECK_SHELL) \
	    scripts/check_floorplan.tcl
	@cat $(CHECKS)/$*.slvt.rpt

# ------------------------------------------------------------------------------
# Loads of kernel, strobe and valid registers
# ------------------------------------------------------------------------------

edc_tile.loads vandalia_edc.loads: %.loads:
	@mkdir -p $(CHECKS)
	LEVEL=$* NETLIST=$(call database,$*) REPORT=$(CHECKS)/$*.loads.rpt $(CHECK_SHELL) scripts/check_loads.tcl

# ------------------------------------------------------------------------------
# Latency from sample port to DAC port
# ------------------------------------------------------------------------------

edc_tile.latency: $(CHECKS)/edc_tile.v
	$(CHECK_PY) scripts/check_latency.py --tile $< | tee $(CHECKS)/edc_tile.latency.rpt

vandalia_edc.latency: $(CHECKS)/edc_tile.v $(CHECKS)/vandalia_edc.v
	$(CHECK_PY) scripts/check_latency.py --tile $(CHECKS)/edc_tile.v --top $(CHECKS)/vandalia_edc.v \
	    | tee $(CHECKS)/vandalia_edc.latency.rpt

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------

XPROP_SOURCES := $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard macros/*.sv)) \
                 tests/xprop/icg_model.v tests/xprop/xprop_tb.sv

$(CHECKS)/xprop/xprop.vvp: $(XPROP_SOURCES)
	@mkdir -p $(CHECKS)/xprop
	iverilog -g2012 -s xprop_tb -o $@ $(XPROP_SOURCES) > $(CHECKS)/xprop/compile.log 2>&1 \
	    || { tail -20 $(CHECKS)/xprop/compile.log; exit 1; }

xprop: $(CHECKS)/xprop/xprop.vvp
	vvp -n $< | tee $(CHECKS)/xprop/xprop.log

# ------------------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------------------

# Cell models from the kit's Liberty. The clock gate has no function there,
# so its model comes from tests/xprop.
SCAN_LIBERTY := $(foreach vt,LVT SLVT RVT,$(wildcard \
    $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_TT_*.lib.gz $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_TT_*.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_TT_*.lib.gz $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_TT_*.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_TT_*.lib))

$(CHECKS)/scan/cells.v:
	@mkdir -p $(CHECKS)/scan
	@test -n "$(SCAN_LIBERTY)" || { echo "no Liberty under $(KIT_LIB)"; exit 1; }
	yosys -q -p "$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# Chain lengths and inversions, traced afresh on every run
$(CHECKS)/scan/edc_tile.chains: FORCE
	@mkdir -p $(CHECKS)/scan
	DATABASE=$(call database,edc_tile) CHAINS=$@ $(CHECK_SHELL) tests/scan/trace_chains.tcl

$(CHECKS)/scan/vandalia_edc.chains: $(CHECKS)/scan/edc_tile.chains FORCE
	DATABASE=$(call database,vandalia_edc) BLOCK_CHAINS=$< CHAINS=$@ $(CHECK_SHELL) tests/scan/trace_chains.tcl

SCAN_VERILATOR := verilator --binary -j 3 --timing -Wno-fatal -Wno-lint -Wno-style --top-module scan_tb
SCAN_MODELS    := $(CHECKS)/scan/cells.v tests/xprop/icg_model.v

$(CHECKS)/scan/edc_tile.obj/scan_sim: tests/scan/scan_tb.sv $(CHECKS)/edc_tile.v $(SCAN_MODELS)
	$(SCAN_VERILATOR) -Mdir $(@D) -o scan_sim $^ > $(CHECKS)/scan/edc_tile.build.log 2>&1 \
	    || { tail -20 $(CHECKS)/scan/edc_tile.build.log; exit 1; }

# The top is simulated with every tile as its own netlist. Verilator takes
# about 7 minutes and 4 GB to build it.
$(CHECKS)/scan/vandalia_edc.obj/scan_sim: tests/scan/scan_tb.sv $(CHECKS)/vandalia_edc.v $(CHECKS)/edc_tile.v \
                                          $(SCAN_MODELS) macros/fakeram7_128x64.sv macros/fakeram7_64x256.sv
	$(SCAN_VERILATOR) -DTOP_LEVEL -Mdir $(@D) -o scan_sim $^ > $(CHECKS)/scan/vandalia_edc.build.log 2>&1 \
	    || { tail -20 $(CHECKS)/scan/vandalia_edc.build.log; exit 1; }

edc_tile.scan_sim vandalia_edc.scan_sim: %.scan_sim: $(CHECKS)/scan/%.obj/scan_sim $(CHECKS)/scan/%.chains
	$< $$(cat $(CHECKS)/scan/$*.chains) | tee $(CHECKS)/scan/$*.log

# ------------------------------------------------------------------------------
# Flat timing across the hierarchy
# ------------------------------------------------------------------------------

# Final netlists and parasitics of both levels, as the sign-off runs write
# them. flat_timing.placed times the placed netlists without parasitics.
FLAT_TILE_RUN := build/signoff/edc_tile
FLAT_TOP_RUN  := build/signoff/vandalia_edc
FLAT_SESSIONS := func.SS func.FF shift.SS shift.FF

# flat_sessions TILE TOP TILE_PARASITICS TOP_PARASITICS REPORTS [MODEL_SUFFIX]
# With a sixth argument, each session times the top through the tile's
# timing model of its corner (TILE_VIEW_DIR/edc_tile_CORNER.MODEL_SUFFIX lib)
# instead of the tile's netlist.
define flat_sessions
@mkdir -p $(5)
@failed=0; \
for session in $(FLAT_SESSIONS); do \
    corner=$${session#*.}; \
    model=; \
    $(if $(6),model="TILE_MODEL=$(TILE_VIEW_DIR)/edc_tile_$$(echo $$corner | tr A-Z a-z)$(6)";) \
    env $$model MODE=$${session%.*} CORNER=$$corner TILE_NETLIST=$(1) TOP_NETLIST=$(2) \
    TILE_PARASITICS=$(3) TOP_PARASITICS=$(4) REPORT=$(5)/$$session.rpt \
        $(CHECK_STA) scripts/flat_timing.tcl > $(5)/$$session.log 2>&1 || failed=1; \
    grep -E "^(func|shift|mode|note|PASS|FAIL|Error)" $(5)/$$session.log; \
done; \
exit $$failed
endef

FLAT_TILE := $(FLAT_TILE_RUN)/layout/final.v
FLAT_TOP  := $(FLAT_TOP_RUN)/layout/final.v

# Flat timing of both levels, the same sessions through the tile's views,
# and their comparison by boundary class (scripts/model_compare.py). Each
# part runs even when an earlier one fails.
flat_timing:
	@for file in $(FLAT_TILE) $(FLAT_TOP) $(foreach corner,SS FF,$(FLAT_TILE_RUN)/parasitics/$(corner).spef \
	             $(FLAT_TOP_RUN)/parasitics/$(corner).spef) $(foreach corner,ss ff,$(TILE_VIEW_DIR)/edc_tile_$(corner).lib); do \
	    test -f $$file || { echo "FAIL flat timing: $$file is missing"; exit 1; }; \
	done
	@status=0; \
	$(MAKE) --no-print-directory flat_timing.flat || status=1; \
	$(MAKE) --no-print-directory flat_timing.model || status=1; \
	$(MAKE) --no-print-directory flat_timing.compare || status=1; \
	exit $$status

.PHONY: flat_timing.flat flat_timing.model flat_timing.compare
flat_timing.flat:
	$(call flat_sessions,$(FLAT_TILE),$(FLAT_TOP),$(FLAT_TILE_RUN)/parasitics,$(FLAT_TOP_RUN)/parasitics,$(CHECKS)/flat)

# MODEL_SUFFIX=.raw.lib takes the model as write_timing_model gives it,
# before flow/model_tables.py, which the comparison fails.
MODEL_SUFFIX ?= .lib
MODEL_REPORTS = $(CHECKS)/model$(subst .lib,,$(MODEL_SUFFIX))
flat_timing.model:
	$(call flat_sessions,$(FLAT_TILE),$(FLAT_TOP),none,$(FLAT_TOP_RUN)/parasitics,$(MODEL_REPORTS),$(MODEL_SUFFIX))

flat_timing.compare:
	$(PYTHON) scripts/model_compare.py --flat $(CHECKS)/flat --model $(MODEL_REPORTS) \
	    --sessions $(FLAT_SESSIONS) --report $(MODEL_REPORTS)/compare.rpt

flat_timing.placed: $(CHECKS)/edc_tile.v $(CHECKS)/vandalia_edc.v
	$(call flat_sessions,$(CHECKS)/edc_tile.v,$(CHECKS)/vandalia_edc.v,none,none,$(CHECKS)/flat_placed)
