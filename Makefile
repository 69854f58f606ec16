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
include eco/top.mk
include flow/handoff.mk

.PHONY: help test ci model early early-all check-slvt check-designs check-flow check-routed check-ir check-ir-flat check-clocks signoff-function signoff signoff-base signoff-replay \
        equiv-femc_bank_replay signoff-eco-goals

help:
	@echo "make test         what CI runs (scripts/ci.py)"
	@echo "make sim          every testbench run in the two-state simulator"
	@echo "make model        the protocol models (outside CI)"
	@echo "make place-all    synthesis, floorplan and placement of every level"
	@echo "make early-all    sign-off's early checks on every placed level"
	@echo "make final-all    every level to GDS, partitions first"
	@echo "make eco-top      the replay-priority top on the revised slice, under build/eco"
	@echo "make signoff      every level to GDS, then the whole sign-off and the own checks"
	@echo "make signoff-base, signoff-replay  the same for one revision (base first)"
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

# The revised slice's frozen table and goals: cells added and moved, and the
# raw wake to replay of the barrier hot-spot run
signoff-eco-goals: check-designs eco-source eco-stage-femc_bank
	signoff run signoff/femc_bank_replay.toml --only frozen,bench,goals --out build/signoff/femc_bank_replay.goals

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

# The revised slice's final netlist against the patched RTL, by the own proof
# in two steps through the new synthesis (eco/eco.mk)
equiv-femc_bank_replay: eco-equiv-femc_bank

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
# Whole sign-off of both revisions, partitions first, then the own checks
# ----------------------------------------------------------------------------
# Every step runs even when an earlier one fails; the target fails at the end
# if any did. One whole run at a time: a slice takes most of the memory. A
# top's run reads its partitions' reports, so the order of SIGNOFF_CONFIGS
# matters. SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv.
# The replay-priority revision (patched sources, their synthesis, which the
# revised slice's run reads as its synthesis netlist, the ECO on the routed slice
# and the frozen top on it) is built inside the recipe, so that a failure
# there still leaves the base revision's runs to be made.
#
# make signoff runs both parts below in one call. Each part can also be run
# alone, in the same checkout and build/: signoff-base signs off the base
# revision (about 5 hours at -j 4, most of it the top's DRC), and
# signoff-replay the replay-priority revision, whose top reads the port
# unit's report of signoff-base.
SIGNOFF_JOBS    ?= 4
SIGNOFF_ARGS    ?=
BASE_CONFIGS     = $(LEVELS)
REPLAY_CONFIGS   = femc_bank_replay femc_replay
BASE_CHECKS      = check-flow check-floorplan check-routed check-slvt check-clocks check-ir \
                   check-ir-flat equiv-all scan-shift-all flat-timing
REPLAY_CHECKS    = eco-check-top eco-check-clocks eco-check-ir-flat equiv-femc_bank_replay eco-scan-shift
SIGNOFF_CONFIGS ?= $(BASE_CONFIGS) $(REPLAY_CONFIGS)
OWN_CHECKS      ?= $(BASE_CHECKS) $(REPLAY_CHECKS)

signoff: final-all
	@status=0; \
	$(MAKE) --no-print-directory eco-source eco-synth-femc_bank eco-stage-femc_bank eco-top || status=1; \
	for config in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff_$$config.log 2>&1; \
	    code=$$?; tail -1 build/signoff_$$config.log; [ $$code -eq 0 ] || status=1; \
	done; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

signoff-base:
	$(MAKE) --no-print-directory signoff SIGNOFF_CONFIGS="$(BASE_CONFIGS)" OWN_CHECKS="$(BASE_CHECKS)"

signoff-replay:
	$(MAKE) --no-print-directory signoff SIGNOFF_CONFIGS="$(REPLAY_CONFIGS)" OWN_CHECKS="$(REPLAY_CHECKS)"
