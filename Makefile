# Ambriza-RAW: build, test and sign-off
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/ambriza_raw.toml

.PHONY: help cases check-cases bench mutants coverage ci signoff clean

help:
	@echo "make ci          checks run on every landing (bench, mutants, flow to global placement, early sign-off, floorplan rules)"
	@echo "make cases       regenerate tests/cases from the reference model"
	@echo "make bench       sign-off's bench check on the RTL"
	@echo "make place       synthesis, floorplan, grid and placement"
	@echo "make signoff     full rebuild to GDS and sign-off (hours)"

# reference model and bench cases
cases:
	$(PYTHON) model/gen_cases.py

check-cases:
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r -q tests/cases build/cases --exclude=bad_*

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

include flow/flow.mk

ci: check-cases mutants ci-place early check-floorplan

clean:
	rm -rf build/*
