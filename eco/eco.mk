# ==============================================================================
# eco.mk    Functional ECO 1 on release 1.1
# ==============================================================================

# The frozen design stays as released. The patches in eco/ are applied to a
# copy of its RTL, model and testbench under build/eco/src, which the ECO's
# synthesis, bench and sign-off read.
ECO_SRC     := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_FROZEN  := $(sort $(wildcard rtl/*.sv model/*.py model/tests/*.py tb/*.sv tb/*.sby tests/cases/*))

.PHONY: eco.src eco.synth eco.function eco.early eco.model

build/eco/stamps/src: FORCE
	@$(STAMP) $@ $(ECO_FROZEN) $(ECO_PATCHES)

$(ECO_SRC)/.applied: build/eco/stamps/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests $(ECO_SRC)/
	set -e; for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch; \
	done
	touch $@

eco.src: $(ECO_SRC)/.applied

# Model tests of the patched model
eco.model: $(ECO_SRC)/.applied
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model/tests

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# The frozen synthesis script runs unchanged in the patched copy, which
# links the checkout's flow folder by its absolute path, since build/ may
# itself be a link.
ECO_LEVEL := vandalia_edc_eco1
ECO_BUILD := build/$(ECO_LEVEL)

build/eco/stamps/synth: FORCE $(ECO_SRC)/.applied
	@$(STAMP) $@ $(ECO_SRC)/.applied flow/synth.tcl flow/dff_map.v flow/outline.tcl flow/vandalia_edc.settings.tcl $(ECO_PATCHES)

$(ECO_BUILD)/1_synth.v: build/eco/stamps/synth
	@mkdir -p $(ECO_BUILD)/logs
	ln -sfn $(CURDIR)/flow $(ECO_SRC)/flow
	mkdir -p $(ECO_SRC)/build
	cd $(ECO_SRC) && LEVEL=vandalia_edc $(YOSYS) -l build/synth.log -c flow/synth.tcl
	cp $(ECO_SRC)/build/synth.log $(ECO_BUILD)/logs/1_synth.log
	cp $(ECO_SRC)/build/vandalia_edc/1_synth.v $@

eco.synth: $(ECO_BUILD)/1_synth.v

# ------------------------------------------------------------------------------
# ECO stage on the released routed top
# ------------------------------------------------------------------------------

# The start is release 1.1's routed top as the release run release_1_1
# built it, whose hash the release's hand-off manifest and sign-off report
# name (eco/start.sha256, first line). The frozen flow does not rebuild
# that database byte for byte, because the top's global placement differs
# from run to run with threads (the record of release run release_1_2). A
# release of the ECO therefore takes
# the archived database:
#     make signoff ECO_START_FROM=/archive/of/release_1_1/9_final.odb
# which must carry that hash, or the stage fails. Without ECO_START_FROM the
# start is the top that this checkout's frozen flow builds, and the stage
# says that it is not release 1.1's (build/eco/start/origin.txt). Either way
# the start is copied to one path, which the [frozen] table names.
ECO_START      := build/eco/start/9_final.odb
# The released synthesized netlist, which the stage compares with the
# patched one, is rebuilt and must equal release 1.1's (the second line).
ECO_START_HASH  := $(word 1,$(file < eco/start.sha256))
ECO_NETLIST_HASH := $(word 3,$(file < eco/start.sha256))

ifdef ECO_START_FROM
$(ECO_START): FORCE build/vandalia_edc/1_synth.v
	@mkdir -p $(@D)
	@hash=$$(sha256sum $(ECO_START_FROM) | cut -d' ' -f1); \
	if [[ $$hash != $(ECO_START_HASH) ]]; then \
	    echo "FAIL ECO start: $(ECO_START_FROM) has sha256 $$hash, release 1.1's routed top $(ECO_START_HASH)"; exit 1; fi
	@hash=$$(sha256sum build/vandalia_edc/1_synth.v | cut -d' ' -f1); \
	if [[ $$hash != $(ECO_NETLIST_HASH) ]]; then \
	    echo "FAIL ECO start: build/vandalia_edc/1_synth.v has sha256 $$hash, release 1.1's $(ECO_NETLIST_HASH)"; exit 1; fi
	@cmp -s $(ECO_START_FROM) $@ || cp $(ECO_START_FROM) $@
	@echo "release 1.1's routed top, sha256 $(ECO_START_HASH), from $(ECO_START_FROM)" > $(@D)/origin.txt
	@cat $(@D)/origin.txt
else
$(ECO_START): build/vandalia_edc/9_final.odb
	@mkdir -p $(@D)
	cp $< $@
	@hash=$$(sha256sum $@ | cut -d' ' -f1); \
	if [[ $$hash == $(ECO_START_HASH) ]]; then \
	    echo "release 1.1's routed top, sha256 $$hash, rebuilt by the frozen flow" > $(@D)/origin.txt; \
	else \
	    echo "NOT release 1.1's routed top: rebuilt by the frozen flow, sha256 $$hash, release 1.1's $(ECO_START_HASH)" \
	        > $(@D)/origin.txt; fi
	@cat $(@D)/origin.txt
endif

.PHONY: eco.start
eco.start: $(ECO_START)

$(ECO_BUILD)/stamps/eco: FORCE $(ECO_BUILD)/1_synth.v $(ECO_START) build/vandalia_edc/1_synth.v
	@$(STAMP) $@ $(ECO_START) build/vandalia_edc/1_synth.v $(ECO_BUILD)/1_synth.v flow/eco_functional.tcl \
	    flow/eco_common.tcl flow/eco_patch.py flow/vandalia_edc.eco1.tcl flow/vandalia_edc.settings.tcl $(COMMON)

$(ECO_BUILD)/8_route.odb: $(ECO_BUILD)/stamps/eco
	LEVEL=vandalia_edc ECO_START=$(ECO_START) ECO_BUILD=$(ECO_BUILD) ECO_PREFIX=eco1_ \
	ECO_RELEASED=build/vandalia_edc/1_synth.v ECO_PATCHED=$(ECO_BUILD)/1_synth.v ECO_PYTHON=$(PYTHON) \
	    $(OPENROAD) -log $(ECO_BUILD)/logs/8_route.log flow/eco_functional.tcl

# The new cells are repaired once more on the extracted wires.
$(ECO_BUILD)/stamps/repair: FORCE $(ECO_BUILD)/8_route.odb
	@$(STAMP) $@ $(ECO_BUILD)/8_route.odb flow/eco_extract.tcl flow/eco_repair.tcl flow/eco_common.tcl flow/vandalia_edc.eco1.tcl \
	    flow/vandalia_edc.settings.tcl $(COMMON)

$(ECO_BUILD)/9_final.odb: $(ECO_BUILD)/stamps/repair
	LEVEL=vandalia_edc ECO_BUILD=$(ECO_BUILD) \
	    $(OPENROAD) -log $(ECO_BUILD)/logs/8_route.extract.log flow/eco_extract.tcl
	LEVEL=vandalia_edc ECO_BUILD=$(ECO_BUILD) ECO_PREFIX=eco1_ \
	    $(OPENROAD) -log $(ECO_BUILD)/logs/9_final.log flow/eco_repair.tcl

.PHONY: eco.route
eco.route: $(ECO_BUILD)/9_final.odb

$(ECO_BUILD)/9_final.gds: $(ECO_BUILD)/9_final.odb $(TOP_GDS_INPUTS)
	$(PYTHON_EXE) flow/gds.py --def $(ECO_BUILD)/9_final.def --top vandalia_edc --tech $(KLAYOUT_TECH) \
	    $(foreach lef,$(CELL_LEFS),--lef $(lef)) $(TOP_GDS_OPTIONS) \
	    $(foreach gds,$(CELL_GDS),--cell-gds $(gds)) --out $@.tmp \
	    2>&1 | tee $(ECO_BUILD)/logs/9_final.gds.log
	mv $@.tmp $@

.PHONY: eco.gds eco.layout
eco.gds: $(ECO_BUILD)/9_final.gds
eco.layout: eco.route eco.gds

# ------------------------------------------------------------------------------
# Sign-off and own checks of the ECO
# ------------------------------------------------------------------------------

.PHONY: eco.signoff eco.checks

# Bench, coverage and mutants of the patched RTL; CI runs them
eco.function: $(ECO_SRC)/.applied
	$(SIGNOFF) run signoff/$(ECO_LEVEL).toml --only lock,design,bench,coverage,mutants --out build/signoff/$(ECO_LEVEL).function

# CI has no routed start, so it judges the patched RTL's synthesized netlist.
eco.early: $(ECO_BUILD)/1_synth.v $(TILE_VIEWS)
	$(SIGNOFF) run signoff/$(ECO_LEVEL).toml --early $(ECO_BUILD)/1_synth.v -D tile_views=$(TILE_VIEW_DIR) \
	    --out build/signoff/$(ECO_LEVEL).early

eco.signoff: $(ECO_BUILD)/9_final.gds
	$(SIGNOFF) run signoff/$(ECO_LEVEL).toml --record --out build/signoff/$(ECO_LEVEL)

# The own checks on the ECO's database and the patched RTL, with the tile
# as released
ECO_CHECKS := CHECKS=build/checks/$(ECO_LEVEL) vandalia_edc_DATABASE=$(ECO_BUILD)/9_final.odb \
              FLAT_TOP_RUN=build/signoff/$(ECO_LEVEL) XPROP_RTL=$(ECO_SRC)/rtl CHECK_STAGE=9_final

eco.checks: $(ECO_SRC)/.applied
	$(MAKE) -k vandalia_edc.loads vandalia_edc.latency xprop vandalia_edc.scan_sim \
	    vandalia_edc.floorplan_check vandalia_edc.slvt flat_timing $(ECO_CHECKS)

# The frozen table of the ECO's sign-off, written from the stage's reports
# and committed
.PHONY: eco.frozen
eco.frozen: $(ECO_BUILD)/9_final.odb
	$(PYTHON) scripts/eco_frozen.py --patch $(ECO_BUILD)/patch.json --removed $(ECO_BUILD)/reports/eco.removed.rpt \
	    --start $(ECO_START) --out signoff/$(ECO_LEVEL).frozen.toml

# Pictures of the change: the routed area, and its new cells alone
.PHONY: eco.image
eco.image: $(ECO_BUILD)/9_final.odb
	LEVEL=vandalia_edc ECO_BUILD=$(ECO_BUILD) ECO_PREFIX=eco1_ RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -log $(ECO_BUILD)/logs/image.log flow/eco_image.tcl

# ------------------------------------------------------------------------------
# Hand-off of the ECO's top
# ------------------------------------------------------------------------------

# The release of the ECO hands off release 1.1's tile, unchanged, and the
# ECO's top. The top's views are written by the frozen view script, one
# corner a session, in a folder of its own whose build/vandalia_edc is the
# ECO's build and whose rtl is the patched copy, and the hand-off reads
# that folder as its build. The ECO's
# final database is extracted once more for the views and the netlist.
ECO_RELEASE := build/eco/release
ECO_RELEASE_VIEWS := $(ECO_RELEASE)/build/views
ECO_VIEW_FILES := $(foreach view,.lef _ss.lib _tt.lib _ff.lib .v .spef .gds _func.sdc _shift.sdc,vandalia_edc$(view))
TILE_VIEW_FILES := $(foreach view,.lef _ss.lib _tt.lib _ff.lib .v .spef .gds _func.sdc _shift.sdc,edc_tile$(view))

$(ECO_BUILD)/9_final.spef: $(ECO_BUILD)/9_final.odb
	LEVEL=vandalia_edc ECO_BUILD=$(ECO_BUILD) ECO_STAGE=9_final \
	    $(OPENROAD) -log $(ECO_BUILD)/logs/9_final.extract.log flow/eco_extract.tcl

$(ECO_RELEASE)/.linked: $(ECO_BUILD)/9_final.spef $(ECO_BUILD)/9_final.gds $(ECO_SRC)/.applied
	rm -rf $(ECO_RELEASE)
	mkdir -p $(ECO_RELEASE_VIEWS) $(ECO_RELEASE)/build/signoff
	ln -sfn $(CURDIR)/flow $(ECO_RELEASE)/flow
	ln -sfn $(CURDIR)/constraints $(ECO_RELEASE)/constraints
	ln -sfn $(CURDIR)/macros $(ECO_RELEASE)/macros
	ln -sfn $(CURDIR)/$(ECO_SRC)/rtl $(ECO_RELEASE)/rtl
	ln -sfn $(CURDIR)/$(ECO_BUILD) $(ECO_RELEASE)/build/vandalia_edc
	ln -sfn $(CURDIR)/build/edc_tile $(ECO_RELEASE)/build/edc_tile
	ln -sfn $(CURDIR)/build/signoff/$(ECO_LEVEL) $(ECO_RELEASE)/build/signoff/vandalia_edc
	ln -sfn $(CURDIR)/build/signoff/edc_tile $(ECO_RELEASE)/build/signoff/edc_tile
	for file in $(TILE_VIEW_FILES); do ln -sfn $(CURDIR)/$(VIEW_DIR)/$$file $(ECO_RELEASE_VIEWS)/$$file; done
	touch $@

$(ECO_RELEASE_VIEWS)/vandalia_edc.lef: $(ECO_RELEASE)/.linked
	cd $(ECO_RELEASE) && LEVEL=vandalia_edc VIEW=lef TILE_VIEW_DIR=$(CURDIR)/$(VIEW_DIR) \
	    $(OPENROAD) -log $(CURDIR)/$(ECO_BUILD)/logs/views.lef.log flow/views.tcl

$(ECO_RELEASE_VIEWS)/vandalia_edc_%.lib: $(ECO_RELEASE)/.linked
	cd $(ECO_RELEASE) && LEVEL=vandalia_edc VIEW=$* TILE_VIEW_DIR=$(CURDIR)/$(VIEW_DIR) \
	    $(OPENROAD) -log $(CURDIR)/$(ECO_BUILD)/logs/views.$*.log flow/views.tcl

$(ECO_RELEASE_VIEWS)/vandalia_edc.v $(ECO_RELEASE_VIEWS)/vandalia_edc.spef &: $(ECO_RELEASE)/.linked
	cd $(ECO_RELEASE) && LEVEL=vandalia_edc VIEW=netlist TILE_VIEW_DIR=$(CURDIR)/$(VIEW_DIR) \
	    $(OPENROAD) -log $(CURDIR)/$(ECO_BUILD)/logs/views.netlist.log flow/views.tcl

$(ECO_RELEASE_VIEWS)/vandalia_edc.gds: $(ECO_RELEASE)/.linked
	cp $(ECO_BUILD)/9_final.gds $@

$(ECO_RELEASE_VIEWS)/vandalia_edc_%.sdc: constraints/vandalia_edc.%.sdc $(ECO_RELEASE)/.linked
	cp $< $@

.PHONY: eco.views eco.handoff
eco.views: $(addprefix $(ECO_RELEASE_VIEWS)/,$(ECO_VIEW_FILES))

# The hand-off folder of the ECO's release, with the same checks as
# release 1.1's: views no older than the databases, SPEF and GDS equal to
# the flow's, the sign-off runs made on these databases, and the pin order.
ECO_HANDOFF := build/handoff_eco1
eco.handoff: eco.views
	$(MAKE) handoff pin_order.check HANDOFF_BUILD=$(ECO_RELEASE)/build HANDOFF=$(ECO_HANDOFF) \
	    HANDOFF_RUN_KEY_vandalia_edc=$(ECO_BUILD)/9_final.odb
