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
