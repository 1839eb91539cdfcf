# ==============================================================================
# handoff.mk    Hand-off views, pin order and routed report
# ==============================================================================

# Everything is read from HANDOFF_BUILD: the final databases, the views that
# make LEVEL.views wrote, and the sign-off runs. None of them is named as a
# prerequisite, because that would start the flow in a checkout where another
# stage is running. A missing or stale input fails the target instead.
HANDOFF_BUILD  ?= build
HANDOFF        := build/handoff
HANDOFF_LEVELS := edc_tile vandalia_edc
HANDOFF_SHELL  := nice openroad -exit -no_init -no_splash -threads 2
HANDOFF_PY     := /usr/bin/python3
HANDOFF_VIEWS  := $(HANDOFF_BUILD)/views
HANDOFF_RUNS   := $(HANDOFF_BUILD)/signoff

.PHONY: handoff handoff.report pin_order pin_order.check
.PHONY: $(foreach level,$(HANDOFF_LEVELS),handoff.$(level) pin_order.$(level))

handoff: $(foreach level,$(HANDOFF_LEVELS),handoff.$(level)) handoff.report

# ------------------------------------------------------------------------------
# Views of one level
# ------------------------------------------------------------------------------

# The flow extracts once, with the kit's single rule set, and the views'
# Liberty is timed on that extraction. The delivered SPEF is the sign-off
# run's, one file a corner, because that is what the sign-off timing read.
# The run must be of the same final database, which its report.json names
# by hash.

# handoff_level LEVEL NOTE ESTIMATED_FILES
define handoff_level

handoff.$(1):
	@database=$(HANDOFF_BUILD)/$(1)/9_final.odb; \
	run=$(HANDOFF_RUNS)/$(1); \
	folder=$(HANDOFF)/$(1); \
	test -f $$$$database || { echo "FAIL hand-off $(1): $$$$database is missing"; exit 1; }; \
	test -f $$$$run/report.json || { echo "FAIL hand-off $(1): no sign-off run in $$$$run"; exit 1; }; \
	\
	failed=0; \
	for view in .lef _ss.lib _tt.lib _ff.lib .v; do \
	    file=$(HANDOFF_VIEWS)/$(1)$$$$view; \
	    if [[ ! -f $$$$file ]]; then echo "FAIL hand-off $(1): $$$$file is missing"; failed=1; \
	    elif [[ $$$$file -ot $$$$database ]]; then \
	        echo "FAIL hand-off $(1): $$$$file is older than $$$$database, make $(1).views"; failed=1; fi; \
	done; \
	for pair in .spef:$(HANDOFF_BUILD)/$(1)/9_final.spef .gds:$(HANDOFF_BUILD)/$(1)/9_final.gds \
	            _func.sdc:constraints/$(1).func.sdc _shift.sdc:constraints/$(1).shift.sdc; do \
	    file=$(HANDOFF_VIEWS)/$(1)$$$${pair%%:*}; \
	    if [[ ! -f $$$$file ]]; then echo "FAIL hand-off $(1): $$$$file is missing"; failed=1; \
	    elif ! cmp -s $$$$file $$$${pair#*:}; then echo "FAIL hand-off $(1): $$$$file is not $$$${pair#*:}"; failed=1; fi; \
	done; \
	\
	database_hash=$$$$(sha256sum $$$$database | cut -d' ' -f1); \
	run_hash=$$$$($(HANDOFF_PY) -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], "none"))' \
	    $$$$run/report.json build/$(1)/9_final.odb); \
	[[ $$$$run_hash == $$$$database_hash ]] || { echo "FAIL hand-off $(1): $$$$run was not run on $$$$database"; failed=1; }; \
	for corner in SS TT FF; do \
	    test -f $$$$run/parasitics/$$$$corner.spef || { echo "FAIL hand-off $(1): $$$$run/parasitics/$$$$corner.spef is missing"; failed=1; }; \
	done; \
	[[ $$$$failed == 0 ]] || exit 1; \
	\
	rm -rf $$$$folder.tmp; \
	mkdir -p $$$$folder.tmp; \
	for view in .lef _ss.lib _tt.lib _ff.lib .v .gds _func.sdc _shift.sdc; do \
	    cp $(HANDOFF_VIEWS)/$(1)$$$$view $$$$folder.tmp/; \
	done; \
	for corner in SS TT FF; do \
	    cp $$$$run/parasitics/$$$$corner.spef $$$$folder.tmp/$(1)_$$$${corner,,}.spef; \
	done; \
	LEVEL=$(1) DATABASE=$$$$database TABLE=$$$$folder.tmp/$(1)_pin_order.csv $(HANDOFF_SHELL) scripts/pin_order.tcl; \
	\
	spef_note="three files of one extraction, byte-identical"; \
	cmp -s $$$$run/parasitics/SS.spef $$$$run/parasitics/TT.spef && cmp -s $$$$run/parasitics/SS.spef $$$$run/parasitics/FF.spef \
	    || spef_note="one extraction a corner"; \
	commit=$$$$(git rev-parse HEAD); \
	changes=$$$$(git status --porcelain | wc -l); \
	state=$$$$( (( changes )) && echo "working tree dirty, $$$$changes files changed" || echo clean); \
	verdict=$$$$($(HANDOFF_PY) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $$$$run/report.json); \
	{ \
	    echo "Vandalia-EDC hand-off views of $(1)"; \
	    echo; \
	    echo "commit      $$$$commit ($$$$state)"; \
	    echo "run folder  $$$$(realpath $(HANDOFF_BUILD)/$(1))"; \
	    echo "views       $$$$(realpath $(HANDOFF_VIEWS))"; \
	    echo "database    9_final.odb, sha256 $$$$database_hash"; \
	    echo "sign-off    $$$$(realpath $$$$run), SIGNOFF $$$$verdict"; \
	    echo; \
	    echo "The flow writes one SPEF ($(1).spef in the views, the kit's single rule set),"; \
	    echo "on which the Liberty views are timed. The SPEF delivered here is the sign-off"; \
	    echo "run's, taken from its parasitics folder: $$$$spef_note."; \
	    $(2) \
	    echo; \
	    printf "%-26s %-22s %-9s %s\n" file from figures sha256; \
	    for file in $$$$(ls $$$$folder.tmp | sort); do \
	        case $$$$file in \
	            *.spef)           source="sign-off run" ;; \
	            *_pin_order.csv)  source="final database" ;; \
	            *)                source="views" ;; \
	        esac; \
	        status=measured; \
	        [[ " $(3) " == *" $$$$file "* ]] && status=estimate; \
	        printf "%-26s %-22s %-9s %s\n" $$$$file "$$$$source" $$$$status $$$$(sha256sum $$$$folder.tmp/$$$$file | cut -d' ' -f1); \
	    done; \
	} > $$$$folder.manifest; \
	mv $$$$folder.manifest $$$$folder.tmp/MANIFEST.txt; \
	rm -rf $$$$folder; \
	mv $$$$folder.tmp $$$$folder; \
	cat $$$$folder/MANIFEST.txt

endef

TILE_NOTE := echo "The tile contains no SRAM, so none of its figures rests on an SRAM model.";
TOP_NOTE  := echo "Figures marked estimate rest on the typical-only fakeram7 SRAM models: the"; \
             echo "Liberty views, and any timing taken from the SPEF through the SRAMs. The GDS"; \
             echo "carries the SRAMs as abstracts, since the kit has no layout for them.";

$(eval $(call handoff_level,edc_tile,$(TILE_NOTE),))
$(eval $(call handoff_level,vandalia_edc,$(TOP_NOTE),vandalia_edc_ss.lib vandalia_edc_tt.lib vandalia_edc_ff.lib vandalia_edc_ss.spef vandalia_edc_tt.spef vandalia_edc_ff.spef))

# ------------------------------------------------------------------------------
# Routed latency, loads and clock tree
# ------------------------------------------------------------------------------

handoff.report:
	@mkdir -p $(HANDOFF)
	$(HANDOFF_PY) scripts/latency_report.py --build $(HANDOFF_BUILD) --signoff $(HANDOFF_RUNS) \
	    --views $(HANDOFF_VIEWS) --work $(HANDOFF)/report --out $(HANDOFF)/latency_fanout.rpt

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

# make pin_order.vandalia_edc rewrites the committed table from the level's
# final database. pin_order.check writes it afresh under build/handoff and
# fails on any difference in the rows, their order included.
PIN_ORDER_DIR ?= doc

$(foreach level,$(HANDOFF_LEVELS),pin_order.$(level)): pin_order.%:
	LEVEL=$* DATABASE=$(HANDOFF_BUILD)/$*/9_final.odb TABLE=doc/pin_order_$*.csv \
	    $(HANDOFF_SHELL) scripts/pin_order.tcl

pin_order: $(foreach level,$(HANDOFF_LEVELS),pin_order.$(level))

pin_order.check:
	@mkdir -p $(HANDOFF)/pin_order
	@failed=0; \
	for level in $(HANDOFF_LEVELS); do \
	    committed=$(PIN_ORDER_DIR)/pin_order_$$level.csv; \
	    fresh=$(HANDOFF)/pin_order/$$level.csv; \
	    rm -f $$fresh; \
	    if [[ ! -f $$committed ]]; then \
	        echo "FAIL pin order $$level: $$committed is missing"; failed=1; continue; \
	    fi; \
	    LEVEL=$$level DATABASE=$(HANDOFF_BUILD)/$$level/9_final.odb TABLE=$$fresh \
	        $(HANDOFF_SHELL) scripts/pin_order.tcl || { failed=1; continue; }; \
	    if diff <(grep -v '^#' $$committed) <(grep -v '^#' $$fresh) > $$fresh.diff; then \
	        echo "PASS pin order $$level matches $$committed"; \
	    else \
	        echo "FAIL pin order $$level differs from $$committed, $$(grep -c '^[<>]' $$fresh.diff) lines:"; \
	        head -6 $$fresh.diff; \
	        failed=1; \
	    fi; \
	done; \
	exit $$failed
