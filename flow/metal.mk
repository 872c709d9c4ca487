# Release 1.2: TAP_HOLD resets to 0x04, as a patch on each revision's sources

METAL_SOURCE := $(CURDIR)/build/metal/src
METAL_PATCH := $(CURDIR)/eco/tap_hold.patch
METAL_CONFIG := signoff/ambriza_raw_metal.toml
DROPOUT_METAL_SOURCE := $(CURDIR)/build/dropout_metal/src
DROPOUT_METAL_PATCH := $(CURDIR)/eco/dropout_tap_hold.patch
DROPOUT_METAL_CONFIG := signoff/ambriza_raw_dropout_metal.toml
PATCH_APPLY := patch -p1 --no-backup-if-mismatch --fuzz=0 --batch --forward

.PHONY: metal-source metal-function dropout-metal-source dropout-metal-function

# Every case but tap_hold_reset writes TAP_HOLD itself, so the patched model must write them
# exactly as the revision's own model does.
METAL_INPUTS := $(METAL_PATCH) design.json $(sort $(shell find rtl model tb tests/cases -type f -not -path '*/__pycache__/*'))
METAL_STAMP := $(CURDIR)/build/metal/stamp.$(call content_hash,$(METAL_INPUTS),metal)
metal-source: $(METAL_STAMP)
$(METAL_STAMP):
	rm -rf $(METAL_SOURCE) $(CURDIR)/build/metal/stamp.*
	mkdir -p $(METAL_SOURCE)
	cp -r rtl model tb design.json $(METAL_SOURCE)/
	$(PATCH_APPLY) -d $(METAL_SOURCE) < $(METAL_PATCH)
	cd $(METAL_SOURCE) && $(PYTHON) model/gen_cases.py > ../cases.log
	diff -r -q tests/cases $(METAL_SOURCE)/tests/cases --exclude='bad_*' --exclude='tap_hold_reset'
	touch $@

metal-function: metal-source
	$(SIGNOFF) run $(METAL_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/metal_function

# The drop's cases are those that make dropout-source writes.
DROPOUT_METAL_INPUTS := $(DROPOUT_METAL_PATCH) $(DROPOUT_INPUTS)
DROPOUT_METAL_STAMP := $(CURDIR)/build/dropout_metal/stamp.$(call content_hash,$(DROPOUT_METAL_INPUTS),dropout_metal)
dropout-metal-source: $(DROPOUT_METAL_STAMP)
$(DROPOUT_METAL_STAMP): $(DROPOUT_STAMP)
	rm -rf $(DROPOUT_METAL_SOURCE) $(CURDIR)/build/dropout_metal/stamp.*
	mkdir -p $(DROPOUT_METAL_SOURCE)
	cp -r rtl model tb design.json $(DROPOUT_METAL_SOURCE)/
	$(PATCH_APPLY) -d $(DROPOUT_METAL_SOURCE) < $(DROPOUT_PATCH)
	$(PATCH_APPLY) -d $(DROPOUT_METAL_SOURCE) < $(DROPOUT_METAL_PATCH)
	cd $(DROPOUT_METAL_SOURCE) && $(PYTHON) model/gen_cases.py > ../cases.log
	diff -r -q $(DROPOUT_SOURCE)/tests/cases $(DROPOUT_METAL_SOURCE)/tests/cases --exclude='tap_hold_reset'
	touch $@

dropout-metal-function: dropout-metal-source
	$(SIGNOFF) run $(DROPOUT_METAL_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/dropout_metal_function
