# ============================================================================
# Makefile : Liphook-FEMC builds, checks and continuous integration
# ============================================================================

PYTHON ?= python3
LEVEL  ?= femc_bank

.DEFAULT_GOAL := help

include flow/flow.mk
include flow/flat.mk
include tools/sim.mk
include tools/equiv.mk
include tools/scan.mk
include eco/eco.mk
include flow/handoff.mk

.PHONY: help test ci model early early-all check-slvt check-designs check-flow check-routed check-ir check-ir-flat check-clocks signoff-function signoff

help:
	@echo "make test         what CI runs (scripts/ci.py)"
	@echo "make sim          every testbench run in the two-state simulator"
	@echo "make model        the protocol models (outside CI)"
	@echo "make place-all    synthesis, floorplan and placement of every level"
	@echo "make early-all    sign-off's early checks on every placed level"
	@echo "make final-all    every level to GDS, partitions first"
	@echo "make signoff      every level to GDS, then the whole sign-off and the own checks"
	@echo "make pictures-final  routed pictures of every level in doc/images"
	@echo "make handoff      hand-off files of both revisions in build/handoff (REVISIONS=base for one)"
	@echo "make handoff-check  read every hand-off file back"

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
	signoff run signoff/$(LEVEL).toml --only lock,design,bench,coverage,mutants --out build/signoff/$(LEVEL).function

# The top's early check reads each partition's views at every corner.
early_needs_femc = views-femc_bank views-femc_port

early: place-$(LEVEL) $(early_needs_$(LEVEL))
	signoff run signoff/$(LEVEL).toml --early $(BUILD_ROOT)/$(LEVEL)/place/place.def --out build/signoff/$(LEVEL).early

early-all:
	$(MAKE) early LEVEL=femc_bank
	$(MAKE) early LEVEL=femc_port
	$(MAKE) early LEVEL=femc

# Routed levels: slack, router markers, wiring, supplies and constraints
check-flow: final-all
	$(PYTHON) scripts/check_flow.py $(LEVELS)

# Routed layout against the floorplan: layers, keep-outs, pin sides, utilization
check-routed: final-all
	$(PYTHON) scripts/check_routed.py $(LEVELS)

# Static IR drop shares from each level's whole sign-off report
check-ir:
	$(PYTHON) scripts/ir_split.py

# Static drop of the flat top, every partition cell with its own power (after
# the whole sign-off runs, whose instance power it reads)
check-ir-flat:
	$(PYTHON) scripts/ir_flat.py --tool "$(DROP)"

# Skew, insertion and the balance of partitions at the top, one corner a session
check-clocks: final-all
	@status=0; \
	$(foreach corner,SS FF,$(foreach level,$(LEVELS), \
	    $(call stage_env,$(level)) CORNER=$(corner) REPORT_STAGE=final PARTITION_STAGE=final \
	        $(PNR) flow/clock_report.tcl > $(BUILD_ROOT)/$(level)/final/clock_$(corner).log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL)' $(BUILD_ROOT)/$(level)/final/reports/clock_$(corner).rpt || status=1;)) \
	exit $$status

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

# Routed pictures, from each level's final DEF
.PHONY: pictures-final
pictures-final: final-all
	mkdir -p doc/images
	PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS="$(femc_BLOCK_LEFS)" IMAGE_DEF=$(BUILD_ROOT)/femc/final/final.def \
	    IMAGE_PNG=doc/images/femc_final.png IMAGE_RESOLUTION=0.8 $(IMAGE) flow/image.tcl > $(BUILD_ROOT)/femc/final/image.log 2>&1
	for level in femc_bank femc_port; do \
	    PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(BUILD_ROOT)/$$level/final/final.def \
	        IMAGE_PNG=doc/images/$${level}_final.png IMAGE_RESOLUTION=0.25 $(IMAGE) flow/image.tcl \
	        > $(BUILD_ROOT)/$$level/final/image.log 2>&1 || exit 1; \
	done

# ----------------------------------------------------------------------------
# Whole sign-off of every level, partitions first, then the own checks
# ----------------------------------------------------------------------------
# Every step runs even when an earlier one fails; the target fails at the end
# if any did. One whole run at a time: a slice takes most of the memory.
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=
OWN_CHECKS   ?= check-flow check-floorplan check-routed check-slvt check-clocks check-ir \
                check-ir-flat equiv-all scan-shift-all flat-timing

signoff: final-all
	@status=0; \
	for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff_$$level.log 2>&1; \
	    code=$$?; tail -1 build/signoff_$$level.log; [ $$code -eq 0 ] || status=1; \
	done; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status
