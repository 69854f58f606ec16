# ============================================================================
# flat.mk : flat timing of the top with its partitions
# ============================================================================

FLAT_DIR     ?= $(BUILD_ROOT)/flat
FLAT_INPUTS  ?= $(FLAT_DIR)/inputs
FLAT_SDC     ?= constraints/femc.sdc
FLAT_CORNERS  = SS FF
FLAT_VIEWS    = $(foreach block,$(PARTITIONS),$(FLAT_INPUTS)/$(block).lef)
FLAT_LIBS     = $(foreach block,$(PARTITIONS),$(FLAT_INPUTS)/$(block)_SS.lib)

flat_env = FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) THREADS=1 FLAT_INPUTS=$(FLAT_INPUTS) \
           PENDING_FILE=flow/pending

.PHONY: flat-timing

# The flow rewrites its hand-off files while it runs, so every file read here
# is copied first. Nothing here starts the flow.
#
# Each partition alone and the top with the partitions' views are timed ahead
# of the flat runs, whose summaries show them beside each copy. Only the flat
# runs decide the result.
flat-timing:
	mkdir -p $(FLAT_DIR)/inputs
	for level in $(LEVELS); do \
	    cp $(BUILD_ROOT)/$$level/final/final.v $(FLAT_DIR)/inputs/$$level.v || exit 1; \
	    cp $(BUILD_ROOT)/$$level/final/final.spef $(FLAT_DIR)/inputs/$$level.spef || exit 1; \
	done
	for block in $(PARTITIONS); do \
	    cp $(BUILD_ROOT)/$$block/views/$$block.lef $(FLAT_DIR)/inputs/ || exit 1; \
	    for corner in $(FLAT_CORNERS); do \
	        cp $(BUILD_ROOT)/$$block/views/$${block}_$$corner.lib $(FLAT_DIR)/inputs/ || exit 1; \
	    done; \
	done

	for corner in $(FLAT_CORNERS); do \
	    for level in $(PARTITIONS); do \
	        rm -f $(FLAT_DIR)/$$level/$$corner/summary.txt; mkdir -p $(FLAT_DIR)/$$level/$$corner; \
	        $(flat_env) LEVEL=$$level BUILD_DIR=$(FLAT_DIR)/$$level CORNER=$$corner SDC_FILE=constraints/$$level.sdc \
	            $(PNR) flow/flat_timing.tcl > $(FLAT_DIR)/$$level/$$corner/flat.log 2>&1; \
	        test -s $(FLAT_DIR)/$$level/$$corner/summary.txt || { tail -20 $(FLAT_DIR)/$$level/$$corner/flat.log; exit 1; }; \
	    done; \
	    rm -f $(FLAT_DIR)/femc_views/$$corner/summary.txt; mkdir -p $(FLAT_DIR)/femc_views/$$corner; \
	    $(flat_env) LEVEL=femc BUILD_DIR=$(FLAT_DIR)/femc_views CORNER=$$corner SDC_FILE=$(FLAT_SDC) \
	        PARTITIONS="$(PARTITIONS)" BLOCK_LEFS="$(FLAT_VIEWS)" BLOCK_LIBS="$(FLAT_LIBS)" \
	        $(PNR) flow/flat_timing.tcl > $(FLAT_DIR)/femc_views/$$corner/flat.log 2>&1; \
	    test -s $(FLAT_DIR)/femc_views/$$corner/summary.txt || { tail -20 $(FLAT_DIR)/femc_views/$$corner/flat.log; exit 1; }; \
	done

	status=0; \
	for corner in $(FLAT_CORNERS); do \
	    rm -f $(FLAT_DIR)/femc/$$corner/summary.txt; mkdir -p $(FLAT_DIR)/femc/$$corner; \
	    $(flat_env) LEVEL=femc BUILD_DIR=$(FLAT_DIR)/femc CORNER=$$corner SDC_FILE=$(FLAT_SDC) \
	        PARTITIONS="$(PARTITIONS)" FLAT_REFERENCE=$(FLAT_DIR) \
	        $(PNR) flow/flat_timing.tcl > $(FLAT_DIR)/femc/$$corner/flat.log 2>&1 || status=1; \
	    test -s $(FLAT_DIR)/femc/$$corner/summary.txt || { tail -20 $(FLAT_DIR)/femc/$$corner/flat.log; status=1; }; \
	done; \
	cat $(FLAT_DIR)/femc/*/summary.txt; \
	exit $$status
