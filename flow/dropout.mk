# Final drop: the base's sources patched into a copy, and the drop's function checks

DROPOUT_SOURCE := $(CURDIR)/build/dropout/src
DROPOUT_PATCH := $(CURDIR)/eco/dropout.patch
DROPOUT_CONFIG := signoff/ambriza_raw_dropout.toml

.PHONY: dropout-source dropout-function dropout-flow dropout-check-floorplan dropout-size-table

# The patch must apply to the base without fuzz. The patched model then writes every case
# into the copy, and the base's cases, which keep the qualifier off, must come out as the
# base's model writes them.
# The copy is made again only when the content of its inputs changes. Run 16's sign-off of the
# drop read its cases while a later make dropout-flow deleted and wrote them again.
DROPOUT_INPUTS := $(DROPOUT_PATCH) design.json $(sort $(shell find rtl model tb tests/cases -type f -not -path '*/__pycache__/*'))
DROPOUT_STAMP := $(CURDIR)/build/dropout/stamp.$(call content_hash,$(DROPOUT_INPUTS),dropout)
dropout-source: $(DROPOUT_STAMP)
$(DROPOUT_STAMP):
	rm -rf $(DROPOUT_SOURCE) $(CURDIR)/build/dropout/stamp.*
	mkdir -p $(DROPOUT_SOURCE)
	cp -r rtl model tb design.json $(DROPOUT_SOURCE)/
	patch -d $(DROPOUT_SOURCE) -p1 --no-backup-if-mismatch --fuzz=0 --batch --forward < $(DROPOUT_PATCH)
	cd $(DROPOUT_SOURCE) && $(PYTHON) model/gen_cases.py > ../cases.log
	diff -r -q tests/cases $(DROPOUT_SOURCE)/tests/cases --exclude='bad_*' --exclude='qualifier_*'
	touch $@

dropout-function: dropout-source
	$(SIGNOFF) run $(DROPOUT_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/dropout_function

# The drop's layout: the base's flow and scripts on the patched copy, in a folder and variant of
# its own, so that the floorplan, pins and macros come out as the base's. The copy's design.json
# names its files from the project's root, as sign-off reads it.
DROPOUT_FLOW_STAGE ?= finish
DROPOUT_FLOW_THREADS ?= 6
# The drop's ECO takes the same late passes and settings as the base's (flow/flow.mk).
DROPOUT_FLOW_ARGS = FLOW_WORK=$(CURDIR)/build/flow_dropout FLOW_VARIANT=dropout FLOW_THREADS=$(DROPOUT_FLOW_THREADS) \
    DESIGN_JSON=$(DROPOUT_SOURCE)/design.json \
    VERILOG_FILES="$$(python3 -c "import json; print(' '.join('$(CURDIR)/' + f for f in json.load(open('$(DROPOUT_SOURCE)/design.json'))['files']))")"
dropout-flow: dropout-source
	$(MAKE) --no-print-directory $(DROPOUT_FLOW_STAGE) $(DROPOUT_FLOW_ARGS)

# Floorplan and scan targets on the drop's placed database, with its macros held to the base's
# placed database. Both come from make place and make dropout-flow DROPOUT_FLOW_STAGE=place.
DROPOUT_RESULTS := $(CURDIR)/build/flow_dropout/results/ihp-sg13g2/ambriza_raw/dropout
DROPOUT_CHECK_DB ?= $(DROPOUT_RESULTS)/3_place.odb
DROPOUT_BASE_DB ?= $(CURDIR)/build/flow/results/ihp-sg13g2/ambriza_raw/base/3_place.odb
dropout-check-floorplan:
	CHECK_DB=$(DROPOUT_CHECK_DB) FLOORPLAN_BASE_DB=$(DROPOUT_BASE_DB) FLOORPLAN_REVISION=dropout \
	    FLOW_SETTINGS="$(FLOW_CONFIG)" $(OPENROAD_RUN) flow/check_floorplan.tcl

DROPOUT_NETLIST ?= $(DROPOUT_RESULTS)/1_2_yosys.v
dropout-size-table:
	$(PYTHON) flow/size_table.py $(DROPOUT_NETLIST)
