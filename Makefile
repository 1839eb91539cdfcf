# ==============================================================================
# Makefile    Vandalia-EDC flow by level and stage
# ==============================================================================

SHELL       := bash
.SHELLFLAGS := -eu -o pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

YOSYS    := yosys -q
OPENROAD := openroad -exit -no_init -no_splash -threads 8
STAMP    := scripts/stamp
SIGNOFF  := signoff

.PHONY: all ci ci-flow ci-check ci-early clean FORCE
.DELETE_ON_ERROR:

all: edc_tile.place vandalia_edc.floorplan

FORCE:

# ------------------------------------------------------------------------------
# Stage rules
# ------------------------------------------------------------------------------

# A stage is redone when the hash of its inputs changes. The stamp is
# rewritten only then, so a file touched with the same content rebuilds
# nothing.
COMMON := flow/common.tcl flow/scan.tcl flow/outline.tcl flow/clock_balance.tcl

# The GDS is streamed with the platform's layer map, and every cell keeps
# its own layout as an instance.
export PYTHON_EXE ?= /opt/eda/bin/python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach flavour,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CELL_GDS     := $(foreach flavour,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# stage_rules LEVEL RTL SDC VIEWS GDS_OPTIONS GDS_INPUTS ROUTED_STAGE
define stage_rules

build/$(1)/stamps/synth: FORCE
	@$(STAMP) $$@ flow/synth.tcl flow/dff_map.v flow/outline.tcl flow/$(1).settings.tcl $(2)

build/$(1)/1_synth.v: build/$(1)/stamps/synth
	@mkdir -p build/$(1)/logs
	LEVEL=$(1) $(YOSYS) -l build/$(1)/logs/1_synth.log -c flow/synth.tcl

build/$(1)/stamps/floorplan: FORCE build/$(1)/1_synth.v $(4)
	@$(STAMP) $$@ build/$(1)/1_synth.v flow/floorplan.tcl flow/$(1).floorplan.tcl flow/$(1).settings.tcl $(COMMON) $(3) $(4)

build/$(1)/2_floorplan.odb: build/$(1)/stamps/floorplan
	LEVEL=$(1) $(OPENROAD) -log build/$(1)/logs/2_floorplan.log flow/floorplan.tcl

build/$(1)/stamps/pdn: FORCE build/$(1)/2_floorplan.odb
	@$(STAMP) $$@ build/$(1)/2_floorplan.odb flow/pdn.tcl flow/$(1).pdn.tcl flow/$(1).settings.tcl $(COMMON)

build/$(1)/3_pdn.odb: build/$(1)/stamps/pdn
	LEVEL=$(1) $(OPENROAD) -log build/$(1)/logs/3_pdn.log flow/pdn.tcl

build/$(1)/stamps/global: FORCE build/$(1)/3_pdn.odb
	@$(STAMP) $$@ build/$(1)/3_pdn.odb flow/global_place.tcl flow/$(1).settings.tcl $(COMMON) $(3)

build/$(1)/4_global.odb: build/$(1)/stamps/global
	LEVEL=$(1) $(OPENROAD) -log build/$(1)/logs/4_global.log flow/global_place.tcl

build/$(1)/stamps/place: FORCE build/$(1)/4_global.odb
	@$(STAMP) $$@ build/$(1)/4_global.odb flow/place.tcl flow/$(1).settings.tcl $(COMMON) $(3)

build/$(1)/5_place.odb: build/$(1)/stamps/place
	LEVEL=$(1) $(OPENROAD) -log build/$(1)/logs/5_place.log flow/place.tcl

build/$(1)/stamps/cts: FORCE build/$(1)/5_place.odb
	@$(STAMP) $$@ build/$(1)/5_place.odb flow/cts.tcl flow/$(1).settings.tcl $(COMMON) $(3)

build/$(1)/6_cts.odb: build/$(1)/stamps/cts
	LEVEL=$(1) $(OPENROAD) -log build/$(1)/logs/6_cts.log flow/cts.tcl

build/$(1)/stamps/global_route: FORCE build/$(1)/6_cts.odb
	@$(STAMP) $$@ build/$(1)/6_cts.odb flow/global_route.tcl flow/$(1).settings.tcl $(COMMON) $(3)

build/$(1)/7_global_route.odb: build/$(1)/stamps/global_route
	LEVEL=$(1) $(OPENROAD) -log build/$(1)/logs/7_global_route.log flow/global_route.tcl

build/$(1)/stamps/route: FORCE build/$(1)/7_global_route.odb
	@$(STAMP) $$@ build/$(1)/7_global_route.odb flow/detail_route.tcl flow/$(1).settings.tcl $(COMMON)

build/$(1)/8_route.odb: build/$(1)/stamps/route
	LEVEL=$(1) $(OPENROAD) -log build/$(1)/logs/8_route.log flow/detail_route.tcl

build/$(1)/stamps/eco: FORCE build/$(1)/8_route.odb
	@$(STAMP) $$@ build/$(1)/8_route.odb flow/eco.tcl flow/$(1).settings.tcl $(wildcard flow/$(1).eco.tcl) $(COMMON) $(3)

build/$(1)/8_eco.odb: build/$(1)/stamps/eco
	LEVEL=$(1) $(OPENROAD) -log build/$(1)/logs/8_eco.log flow/eco.tcl

build/$(1)/stamps/fix: FORCE build/$(1)/8_eco.odb
	@$(STAMP) $$@ build/$(1)/8_eco.odb build/$(1)/8_eco.spef flow/fix.tcl flow/$(1).settings.tcl $(wildcard flow/$(1).fix.tcl) $(COMMON) $(3)

build/$(1)/8_fix.odb: build/$(1)/stamps/fix
	LEVEL=$(1) $(OPENROAD) -log build/$(1)/logs/8_fix.log flow/fix.tcl

build/$(1)/stamps/final: FORCE build/$(1)/$(7).odb
	@$(STAMP) $$@ build/$(1)/$(7).odb flow/finish.tcl flow/$(1).settings.tcl $(COMMON) $(3)

build/$(1)/9_final.odb: build/$(1)/stamps/final
	LEVEL=$(1) $(OPENROAD) -log build/$(1)/logs/9_final.log flow/finish.tcl

build/$(1)/stamps/gds: FORCE build/$(1)/9_final.odb $(6)
	@$(STAMP) $$@ build/$(1)/9_final.def flow/gds.py $(CELL_LEFS) $(CELL_GDS) $(6)

build/$(1)/9_final.gds: build/$(1)/stamps/gds
	$(PYTHON_EXE) flow/gds.py --def build/$(1)/9_final.def --top $(1) --tech $(KLAYOUT_TECH) \
	    $(foreach lef,$(CELL_LEFS),--lef $(lef)) $(5) \
	    $(foreach gds,$(CELL_GDS),--cell-gds $(gds)) --out $$@.tmp \
	    2>&1 | tee build/$(1)/logs/9_final.gds.log
	mv $$@.tmp $$@

.PHONY: $(1).synth $(1).floorplan $(1).pdn $(1).global $(1).place
.PHONY: $(1).cts $(1).global_route $(1).route $(1).eco $(1).fix $(1).final $(1).gds
$(1).synth:        build/$(1)/1_synth.v
$(1).floorplan:    build/$(1)/2_floorplan.odb
$(1).pdn:          build/$(1)/3_pdn.odb
$(1).global:       build/$(1)/4_global.odb
$(1).place:        build/$(1)/5_place.odb
$(1).cts:          build/$(1)/6_cts.odb
$(1).global_route: build/$(1)/7_global_route.odb
$(1).route:        build/$(1)/8_route.odb
$(1).eco:          build/$(1)/8_eco.odb
$(1).fix:          build/$(1)/8_fix.odb
$(1).final:        build/$(1)/9_final.odb
$(1).gds:          build/$(1)/9_final.gds

endef

# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------

TILE_RTL := rtl/edc_clock_gate.sv $(sort $(wildcard rtl/edc_tile_*.sv)) rtl/edc_tile.sv
TILE_SDC := constraints/edc_tile.func.sdc

$(eval $(call stage_rules,edc_tile,$(TILE_RTL),$(TILE_SDC),,,,8_route))

# The top takes the tile's outline, pins and timing from the routed tile's
# hand-off views. CI, which stops at placement, gives TILE_VIEW_DIR =
# build/edc_tile and so takes the placed tile's abstract instead.
VIEW_DIR             := build/views
export TILE_VIEW_DIR ?= $(VIEW_DIR)
TILE_VIEWS           := $(TILE_VIEW_DIR)/edc_tile.lef $(foreach corner,ss tt ff,$(TILE_VIEW_DIR)/edc_tile_$(corner).lib)
TILE_ABSTRACT        := build/edc_tile/edc_tile.lef $(foreach corner,ss tt ff,build/edc_tile/edc_tile_$(corner).lib)

build/edc_tile/stamps/abstract: FORCE build/edc_tile/5_place.odb
	@$(STAMP) $@ build/edc_tile/5_place.odb flow/abstract.tcl flow/edc_tile.settings.tcl $(COMMON)

build/edc_tile/edc_tile.lef: build/edc_tile/stamps/abstract
	LEVEL=edc_tile VIEW=lef $(OPENROAD) -log build/edc_tile/logs/abstract.lef.log flow/abstract.tcl

build/edc_tile/edc_tile_%.lib: build/edc_tile/stamps/abstract
	LEVEL=edc_tile VIEW=$* $(OPENROAD) -log build/edc_tile/logs/abstract.$*.log flow/abstract.tcl

.PHONY: edc_tile.abstract
edc_tile.abstract: $(TILE_ABSTRACT)

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

TOP_RTL := $(sort $(wildcard rtl/*.sv))
TOP_SDC := constraints/vandalia_edc.func.sdc

# The top's GDS holds the tile's own. The kit has no layout for the
# fakeram7 SRAMs, so they stay abstracts with their LEF pins and blockages.
TOP_GDS_INPUTS  := $(VIEW_DIR)/edc_tile.gds
TOP_GDS_OPTIONS := --lef $(TILE_VIEW_DIR)/edc_tile.lef \
                   $(foreach sram,64x256 128x64,--lef $(PLATFORM_DIR)/lef/fakeram7_$(sram).lef) \
                   --macro-gds $(VIEW_DIR)/edc_tile.gds --abstract 'fakeram7_.*'

# The top is repaired on its extracted wires after routing (make
# vandalia_edc.eco, which routes every net again), then once more on the
# new wires with only the changed nets routed again (make vandalia_edc.fix),
# and the final stage takes that database.
$(eval $(call stage_rules,vandalia_edc,$(TOP_RTL),$(TOP_SDC),$(TILE_VIEWS),$(TOP_GDS_OPTIONS),$(TOP_GDS_INPUTS),8_fix))

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# view_rules LEVEL
define view_rules

build/$(1)/stamps/views: FORCE build/$(1)/9_final.odb
	@$(STAMP) $$@ build/$(1)/9_final.odb build/$(1)/9_final.spef flow/views.tcl flow/model_tables.py flow/$(1).settings.tcl $(COMMON)

$(VIEW_DIR)/$(1).lef: build/$(1)/stamps/views
	LEVEL=$(1) VIEW=lef $(OPENROAD) -log build/$(1)/logs/views.lef.log flow/views.tcl

$(VIEW_DIR)/$(1)_%.lib: build/$(1)/stamps/views
	LEVEL=$(1) VIEW=$$* $(OPENROAD) -log build/$(1)/logs/views.$$*.log flow/views.tcl

$(VIEW_DIR)/$(1).v $(VIEW_DIR)/$(1).spef &: build/$(1)/stamps/views
	LEVEL=$(1) VIEW=netlist $(OPENROAD) -log build/$(1)/logs/views.netlist.log flow/views.tcl

$(VIEW_DIR)/$(1).gds: build/$(1)/9_final.gds
	@mkdir -p $(VIEW_DIR)
	cp $$< $$@

$(VIEW_DIR)/$(1)_%.sdc: constraints/$(1).%.sdc
	@mkdir -p $(VIEW_DIR)
	cp $$< $$@

.PHONY: $(1).views
$(1).views: $(foreach view,.lef _ss.lib _tt.lib _ff.lib .v .spef .gds _func.sdc _shift.sdc,$(VIEW_DIR)/$(1)$(view))

endef

$(eval $(call view_rules,edc_tile))
$(eval $(call view_rules,vandalia_edc))

.PHONY: views
views: edc_tile.views vandalia_edc.views

# ------------------------------------------------------------------------------
# Layout pictures
# ------------------------------------------------------------------------------

# make edc_tile.image STAGE=5_place RESOLUTION=0.05
STAGE      ?= 5_place
RESOLUTION ?= 0.1

.PHONY: edc_tile.image vandalia_edc.image
edc_tile.image vandalia_edc.image: %.image: build/%/$(STAGE).odb
	LEVEL=$* STAGE=$(STAGE) RESOLUTION=$(RESOLUTION) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -log build/$*/logs/image.log flow/image.tcl

# ------------------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------------------

.PHONY: edc_tile.check vandalia_edc.check
edc_tile.check: build/edc_tile/5_place.odb
	LEVEL=edc_tile DATABASE=$< $(OPENROAD) scripts/check_floorplan.tcl

vandalia_edc.check: build/vandalia_edc/4_global.odb
	LEVEL=vandalia_edc DATABASE=$< $(OPENROAD) scripts/check_floorplan.tcl

# ------------------------------------------------------------------------------
# Sign-off, early checks
# ------------------------------------------------------------------------------

.PHONY: edc_tile.early vandalia_edc.early
edc_tile.early: build/edc_tile/5_place.odb
	$(SIGNOFF) run signoff/edc_tile.toml --early build/edc_tile/5_place.odb

vandalia_edc.early: build/vandalia_edc/4_global.odb
	$(SIGNOFF) run signoff/vandalia_edc.toml --early build/vandalia_edc/4_global.odb -D tile_views=$(TILE_VIEW_DIR)

# ------------------------------------------------------------------------------
# Own checks beyond sign-off
# ------------------------------------------------------------------------------

include scripts/checks.mk

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The tile runs through placement, whose views the top reads, and the top
# through global placement. Every flow check stops the run: a constraint that
# matches nothing, an unconstrained endpoint, an illegal macro or an
# unconnected supply pin.
PYTHON := /usr/bin/python3

.PHONY: ci-model ci-function ci-flow ci-check ci-early
ci-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests

# Benches, coverage and mutants of both levels; the tile is tested where it
# stands. They run beside the flow (ci below), on 6 cores.
CI_FUNCTION_CORES := 6

ci-function:
	@start=$$(date +%s); \
	$(SIGNOFF) run signoff/edc_tile.toml -j $(CI_FUNCTION_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/edc_tile.function; \
	$(SIGNOFF) run signoff/vandalia_edc.toml -j $(CI_FUNCTION_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/vandalia_edc.function; \
	echo "ci-function took $$(( $$(date +%s) - start )) s"

CI_VIEWS := TILE_VIEW_DIR=build/edc_tile

# The top's synthesis needs no tile view, so it runs beside the tile's flow.
ci-flow:
	@start=$$(date +%s); \
	$(MAKE) -j2 edc_tile.place vandalia_edc.synth $(CI_VIEWS); \
	$(MAKE) vandalia_edc.global $(CI_VIEWS); \
	echo "ci-flow took $$(( $$(date +%s) - start )) s"

ci-check:
	$(MAKE) edc_tile.check vandalia_edc.check $(CI_VIEWS)

ci-early:
	$(MAKE) edc_tile.early vandalia_edc.early $(CI_VIEWS)

# The function checks and the flow run side by side (at CI time of commit
# 63eeceb, one after the other: ci-function 798 s, ci-flow 460 s, ci-early
# 38 s, on a loaded machine). Each part's time is printed.
ci:
	@start=$$(date +%s); \
	$(MAKE) ci-model; \
	$(MAKE) -j2 ci-function ci-flow; \
	$(MAKE) ci-check ci-early; \
	echo "ci took $$(( $$(date +%s) - start )) s"

# ------------------------------------------------------------------------------
# Full sign-off
# ------------------------------------------------------------------------------

# Every level from the RTL to GDS and views, the sign-off command on each, and
# the own checks on the routed databases. It takes hours and runs outside CI.
# Every check runs even when an earlier one fails, and the target fails if
# any of them did.
.PHONY: signoff signoff.levels signoff.checks
# The top's last repair stage saves its database even when it ends with a
# setup, hold, slew or capacitance miss on its own extraction, so that
# sign-off and flat timing measure it, and lists the misses in
# 8_fix.violations, which fails this target. The misses that the first
# repair stage leaves (8_eco.violations) are the last stage's to repair.
signoff:
	$(MAKE) edc_tile.views vandalia_edc.views
	status=0; \
	$(MAKE) signoff.levels || status=1; \
	$(MAKE) signoff.checks || status=1; \
	if [ -e build/vandalia_edc/8_fix.violations ]; then \
	    echo "misses after the top's last repair stage:"; cat build/vandalia_edc/8_fix.violations; status=1; \
	fi; \
	exit $$status

# The sign-off runs stay out of any line that calls make, because make -n
# runs such lines, and --record would then write runs/signoff.csv. The
# checks start after both runs, whose netlists and parasitics flat timing
# reads.
signoff.levels:
	status=0; \
	$(SIGNOFF) run signoff/edc_tile.toml --record --out build/signoff/edc_tile || status=1; \
	$(SIGNOFF) run signoff/vandalia_edc.toml --record --out build/signoff/vandalia_edc || status=1; \
	exit $$status

signoff.checks:
	$(MAKE) -k checks flat_timing pin_order.check CHECK_STAGE=9_final

clean:
	rm -rf build/edc_tile build/vandalia_edc

include scripts/handoff.mk
