# Release 1.2: the metal-only change on a revision's release 1.1 database
#
# make metal-layout changes the base; make dropout-flow DROPOUT_FLOW_STAGE=metal-layout (or make
# dropout-metal-layout) changes the final drop. Each reads its revision's change file, starts
# from a copy of that revision's final database in a folder of its own, and writes the release
# 1.2 database, DEF, netlist and GDS there.

METAL_CHANGES ?= eco/tap_hold_$(FLOW_VARIANT).changes
METAL_WORK := $(FLOW_WORK)_metal
METAL_RESULTS := $(METAL_WORK)/results/ihp-sg13g2/ambriza_raw/$(FLOW_VARIANT)
METAL_LOGS := $(METAL_WORK)/logs/ihp-sg13g2/ambriza_raw/$(FLOW_VARIANT)
METAL_REPORTS := $(METAL_WORK)/reports/ihp-sg13g2/ambriza_raw/$(FLOW_VARIANT)
METAL_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) FLOW_VARIANT=$(FLOW_VARIANT) \
    WORK_HOME=$(METAL_WORK) NUM_CORES=$(FLOW_THREADS)
METAL_LAYOUT_INPUTS := $(wildcard $(METAL_CHANGES)) flow/metal_change.tcl flow/metal_route.tcl flow/fastroute.tcl flow/check_routes.py
METAL_LAYOUT_STAMP := $(METAL_WORK)/stamps/metal.$(call content_hash,$(METAL_LAYOUT_INPUTS),$(FINISH_HASH))

.PHONY: metal-layout dropout-metal-layout
metal-layout: $(METAL_LAYOUT_STAMP)

$(METAL_LAYOUT_STAMP): | $(FINISH_STAMP)
	@test -f $(METAL_CHANGES) || { echo "no change file $(METAL_CHANGES)"; exit 1; }
	rm -rf $(METAL_WORK)
	mkdir -p $(METAL_RESULTS) $(METAL_LOGS) $(METAL_REPORTS) $(METAL_WORK)/stamps
	cp $(FINAL_ODB) $(METAL_RESULTS)/6_0_release.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_0_release.sdc
	METAL_DB=6_0_release.odb METAL_SDC=6_0_release.sdc METAL_CHANGES=$(CURDIR)/$(METAL_CHANGES) METAL_RESULT=6_1_metal_grt.odb \
	    $(METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/metal_change.tcl RUN_LOG_NAME_STEM=6_1_metal_change
	METAL_DB=6_1_metal_grt.odb METAL_SDC=6_0_release.sdc \
	    $(METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/metal_route.tcl RUN_LOG_NAME_STEM=6_2_metal_route
	$(METAL_ORFS) do-gds
	$(CHECK_ROUTES) $(METAL_RESULTS)/6_final.odb $(METAL_LOGS)/6_3_check_routes.log
	touch $@

dropout-metal-layout:
	$(MAKE) --no-print-directory dropout-flow DROPOUT_FLOW_STAGE=metal-layout

# The change files are generated from each revision's release 1.1 final database, which names
# the cells and nets around the register bit as that revision's flow made them, and are
# committed (flow/tap_hold_changes.tcl). Run again whenever release 1.1 of a revision changes,
# and commit the result; the change stage checks every connection that the file expects.
.PHONY: metal-changes dropout-metal-changes
metal-changes: $(FINISH_STAMP)
	CHANGES_DB=$(FINAL_ODB) CHANGES_OUT=$(CURDIR)/$(METAL_CHANGES) CHANGES_REVISION=$(FLOW_VARIANT) \
	    $(OPENROAD_RUN) flow/tap_hold_changes.tcl

dropout-metal-changes:
	$(MAKE) --no-print-directory dropout-flow DROPOUT_FLOW_STAGE=metal-changes

# Reference netlists of release 1.2, synthesized from the patched copies as the revisions are,
# for the equivalence check of the changed layouts
metal_verilog = $$(python3 -c "import json; print(' '.join('$(CURDIR)/' + f for f in json.load(open('$(1)/design.json'))['files']))")
.PHONY: metal-synth dropout-metal-synth
metal-synth: metal-source
	$(MAKE) --no-print-directory synth FLOW_WORK=$(CURDIR)/build/flow_metal_synth FLOW_VARIANT=base \
	    DESIGN_JSON=$(METAL_SOURCE)/design.json VERILOG_FILES="$(call metal_verilog,$(METAL_SOURCE))"

dropout-metal-synth: dropout-metal-source
	$(MAKE) --no-print-directory synth FLOW_WORK=$(CURDIR)/build/flow_dropout_metal_synth FLOW_VARIANT=dropout \
	    DESIGN_JSON=$(DROPOUT_METAL_SOURCE)/design.json VERILOG_FILES="$(call metal_verilog,$(DROPOUT_METAL_SOURCE))"

# The change stage must refuse known bad change files, each with its own fault, on the base's
# release 1.1 database.
BAD_CHANGES := tests/cases/bad_changes
.PHONY: metal-change-bad
metal-change-bad: $(FINISH_STAMP)
	mkdir -p $(METAL_WORK)_bad/results/ihp-sg13g2/ambriza_raw/$(FLOW_VARIANT) $(METAL_WORK)_bad/logs/ihp-sg13g2/ambriza_raw/$(FLOW_VARIANT) \
	    $(METAL_WORK)_bad/reports/ihp-sg13g2/ambriza_raw/$(FLOW_VARIANT)
	cp $(FINAL_ODB) $(METAL_WORK)_bad/results/ihp-sg13g2/ambriza_raw/$(FLOW_VARIANT)/6_0_release.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(METAL_WORK)_bad/results/ihp-sg13g2/ambriza_raw/$(FLOW_VARIANT)/6_0_release.sdc
	@while read -r name message; do \
	    if METAL_DB=6_0_release.odb METAL_SDC=6_0_release.sdc METAL_CHANGES=$(CURDIR)/$(BAD_CHANGES)/$$name.changes \
	        METAL_RESULT=6_1_bad.odb $(METAL_ORFS) WORK_HOME=$(METAL_WORK)_bad run RUN_SCRIPT=$(CURDIR)/flow/metal_change.tcl \
	        RUN_LOG_NAME_STEM=bad_$$name > $(METAL_WORK)_bad/$$name.log 2>&1; then \
	        echo "bad change $$name: accepted"; exit 1; \
	    fi; \
	    grep -qF -- "$$message" $(METAL_WORK)_bad/$$name.log || { echo "bad change $$name: refused without '$$message'"; exit 1; }; \
	    echo "bad change $$name: refused, $$message"; \
	done < $(BAD_CHANGES)/expected_failures

# Spare map of a revision's release 1.2: every spare cell in red, the spares that its change file
# uses in green (doc/images/spares.png is the base's, from this target)
.PHONY: spare-map-png
spare-map-png: $(METAL_LAYOUT_STAMP)
	SPARE_MAP_USED="$$(awk '$$1 == "use" {print $$2}' $(METAL_CHANGES))" \
	    klayout -zz -rd def_file=$(METAL_RESULTS)/6_final.def -rd out_file=$(METAL_WORK)/spares.png -rd width=2400 \
	    -r flow/spare_map.py
