# Ambriza-RAW: build, test and sign-off
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/ambriza_raw.toml

.PHONY: help cases check-cases bench function flows signoff excerpts size-table ci clean

help:
	@echo "make ci          checks run on every landing (bench, mutants, flow to global placement, early sign-off, floorplan rules, the strict antenna check on its bad layout)"
	@echo "make cases       regenerate tests/cases from the reference model"
	@echo "make bench       sign-off's bench check on the RTL"
	@echo "make place       synthesis, floorplan, grid and placement"
	@echo "make signoff     both revisions to GDS, own checks on each routed design and the full sign-off run of each"
	@echo "make sim         scan shift and four-state reset simulations on the placed netlist, and their bad inputs"
	@echo "make excerpts    short excerpts of the last sign-off runs into doc/reports (drop: doc/reports/dropout)"
	@echo "make views       hand-off views of both revisions in build/views (make views-check compares their SDC and loads their Liberty)"
	@echo "make size-table  cells and flops per unit of the synthesized netlist, against the estimate"
	@echo "make dropout-function  the final drop's patched sources and cases, then its bench, coverage and mutants"

# reference model and bench cases
cases:
	$(PYTHON) model/gen_cases.py
tap-hold:
	$(PYTHON) model/tap_hold.py

# The committed cases must be what the model writes today.
check-cases:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases > build/cases.log
	diff -r -q build/cases tests/cases --exclude='bad_*'

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# bench, coverage and mutants on the RTL, as CI runs them
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

include flow/flow.mk
include sim/sim.mk
include flow/dropout.mk
include flow/views.mk

# Both revisions from their sources to GDS side by side, each at its pinned thread count, then
# the project's own checks on each and the sign-off run of each in full
flows:
	mkdir -p build
	$(MAKE) --no-print-directory finish > build/flow_base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory dropout-flow > build/flow_dropout.log 2>&1 & drop=$$!; \
	wait $$base; base_status=$$?; wait $$drop; drop_status=$$?; \
	echo "base flow: exit $$base_status (build/flow_base.log), final drop flow: exit $$drop_status (build/flow_dropout.log)"; \
	test $$base_status -eq 0 -a $$drop_status -eq 0

signoff: flows
	flow/signoff_all.sh

# Short excerpts of the last full sign-off runs (worst paths, antenna, IR drop, DRC) for doc/reports
EXCERPT_RUN ?= the last full run
excerpts:
	$(PYTHON) flow/excerpts.py build/signoff/ambriza_raw "$(EXCERPT_RUN)" doc/reports
	$(PYTHON) flow/excerpts.py build/signoff/ambriza_raw_dropout "$(EXCERPT_RUN)" doc/reports/dropout

# Cells and flops per unit, for the size table of the specification
SIZE_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
size-table:
	$(PYTHON) flow/size_table.py $(SIZE_NETLIST)

ci: check-cases function ci-place early check-floorplan check-floorplan-bad antenna-strict-bad

clean:
	rm -rf build/*
