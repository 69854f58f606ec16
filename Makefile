# ============================================================================
# Makefile : Liphook-FEMC builds, checks and continuous integration
# ============================================================================

PYTHON ?= python3
LEVEL  ?= femc_bank

.DEFAULT_GOAL := help

include flow/flow.mk
include tools/sim.mk

.PHONY: help test ci model early early-all check-slvt check-designs signoff-function

help:
	@echo "make test         what CI runs (scripts/ci.py)"
	@echo "make sim          every testbench run in the two-state simulator"
	@echo "make model        the protocol models (outside CI)"
	@echo "make place-all    synthesis, floorplan and placement of every level"
	@echo "make early-all    sign-off's early checks on every placed level"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
test ci:
	$(PYTHON) scripts/ci.py

# ----------------------------------------------------------------------------
# Protocol models
# ----------------------------------------------------------------------------
model:
	$(MAKE) -C model/murphi

# ----------------------------------------------------------------------------
# Sign-off groups
# ----------------------------------------------------------------------------
check-designs:
	$(PYTHON) scripts/design_json.py --check

signoff-function: check-designs
	signoff run signoff/$(LEVEL).toml --only lock,design,bench,mutants --out build/signoff/$(LEVEL).function

# The top's early check reads each partition's views at every corner.
early_needs_femc = views-femc_bank views-femc_port

early: place-$(LEVEL) $(early_needs_$(LEVEL))
	signoff run signoff/$(LEVEL).toml --early $(BUILD_ROOT)/$(LEVEL)/place/place.def --out build/signoff/$(LEVEL).early

early-all:
	$(MAKE) early LEVEL=femc_bank
	$(MAKE) early LEVEL=femc_port
	$(MAKE) early LEVEL=femc

check-slvt: place-all
	$(PYTHON) scripts/vt_share.py $(foreach level,$(LEVELS),$(BUILD_ROOT)/$(level)/place/place.def)

# ----------------------------------------------------------------------------
# Layout pictures for the documents (committed)
# ----------------------------------------------------------------------------
.PHONY: pictures
pictures: place-all
	mkdir -p doc/images
	PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS="$(femc_BLOCK_LEFS)" IMAGE_DEF=$(BUILD_ROOT)/femc/place/place.def \
	    IMAGE_PNG=doc/images/femc_place.png IMAGE_RESOLUTION=0.8 $(IMAGE) flow/image.tcl > $(BUILD_ROOT)/femc/place/image_small.log 2>&1
	for level in femc_bank femc_port; do \
	    PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(BUILD_ROOT)/$$level/place/place.def \
	        IMAGE_PNG=doc/images/$${level}_place.png IMAGE_RESOLUTION=0.25 $(IMAGE) flow/image.tcl \
	        > $(BUILD_ROOT)/$$level/place/image_small.log 2>&1 || exit 1; \
	done
