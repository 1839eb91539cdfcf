# ==============================================================================
# Makefile    Vandalia-EDC flow by level and stage
# ==============================================================================

SHELL       := bash
.SHELLFLAGS := -eu -o pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

YOSYS    := yosys -q
OPENROAD := openroad -exit -no_init -no_splash -threads 6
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
COMMON := flow/common.tcl flow/scan.tcl flow/outline.tcl

# stage_rules LEVEL RTL SDC VIEWS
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

.PHONY: $(1).synth $(1).floorplan $(1).pdn $(1).global $(1).place
$(1).synth:     build/$(1)/1_synth.v
$(1).floorplan: build/$(1)/2_floorplan.odb
$(1).pdn:       build/$(1)/3_pdn.odb
$(1).global:    build/$(1)/4_global.odb
$(1).place:     build/$(1)/5_place.odb

endef

# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------

TILE_RTL := rtl/edc_clock_gate.sv $(sort $(wildcard rtl/edc_tile_*.sv)) rtl/edc_tile.sv
TILE_SDC := constraints/edc_tile.func.sdc

$(eval $(call stage_rules,edc_tile,$(TILE_RTL),$(TILE_SDC),))

# The top takes the tile's outline, pins and timing from these views
TILE_VIEWS := build/edc_tile/edc_tile.lef $(foreach corner,ss tt ff,build/edc_tile/edc_tile.$(corner).lib)

build/edc_tile/stamps/abstract: FORCE build/edc_tile/5_place.odb
	@$(STAMP) $@ build/edc_tile/5_place.odb flow/abstract.tcl flow/edc_tile.settings.tcl $(COMMON)

build/edc_tile/edc_tile.lef: build/edc_tile/stamps/abstract
	LEVEL=edc_tile VIEW=lef $(OPENROAD) -log build/edc_tile/logs/abstract.lef.log flow/abstract.tcl

build/edc_tile/edc_tile.%.lib: build/edc_tile/stamps/abstract
	LEVEL=edc_tile VIEW=$* $(OPENROAD) -log build/edc_tile/logs/abstract.$*.log flow/abstract.tcl

.PHONY: edc_tile.abstract
edc_tile.abstract: $(TILE_VIEWS)

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

TOP_RTL := $(sort $(wildcard rtl/*.sv))
TOP_SDC := constraints/vandalia_edc.func.sdc

$(eval $(call stage_rules,vandalia_edc,$(TOP_RTL),$(TOP_SDC),$(TILE_VIEWS)))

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

vandalia_edc.early: build/vandalia_edc/1_synth.v $(TILE_VIEWS)
	$(SIGNOFF) run signoff/vandalia_edc.toml --early build/vandalia_edc/1_synth.v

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

# Benches and mutants of both levels; the tile is tested where it stands
ci-function:
	$(SIGNOFF) run signoff/edc_tile.toml --only lock,design,bench,mutants --out build/signoff/edc_tile.function
	$(SIGNOFF) run signoff/vandalia_edc.toml --only lock,design,bench,mutants --out build/signoff/vandalia_edc.function

ci-flow: edc_tile.place vandalia_edc.global
ci-check: edc_tile.check vandalia_edc.check
ci-early: edc_tile.early vandalia_edc.early
ci: ci-model ci-function ci-flow ci-check ci-early

clean:
	rm -rf build/edc_tile build/vandalia_edc
