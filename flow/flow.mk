# ============================================================================
# flow.mk : synthesis, floorplan and placement of every level
# ============================================================================

include tools/tools.mk

BUILD_ROOT    ?= build
FLOW_THREADS  ?= 6
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
PLACE_DENSITY ?= 0.70
OUTLINE       ?= flow/outline.json
LEVELS         = femc_bank femc_port femc
PARTITIONS     = femc_bank femc_port

# ----------------------------------------------------------------------------
# Sources of each level
# ----------------------------------------------------------------------------
# Packages lead each list.
rtl_files      = $(filter %_pkg.sv,$(wildcard $(1))) $(filter-out %_pkg.sv,$(wildcard $(1)))
COMMON_RTL     = $(call rtl_files,rtl/common/*.sv)
femc_bank_RTL ?= $(COMMON_RTL) $(call rtl_files,rtl/bank/*.sv)
femc_port_RTL ?= $(COMMON_RTL) $(call rtl_files,rtl/port/*.sv)
femc_RTL      ?= $(COMMON_RTL) $(call rtl_files,rtl/bank/*.sv) $(call rtl_files,rtl/port/*.sv) $(call rtl_files,rtl/top/*.sv)

# The ECO cluster keeps its module so that its cells can be found by name.
femc_bank_KEEP       = femc_bank_entry
femc_BLACKBOXES      = femc_bank femc_port
femc_bank_PARAMS    ?=

# Grid and layers
femc_bank_GRID       = partition
femc_port_GRID       = partition
femc_GRID            = top
femc_bank_TOP_LAYER  = M6
femc_port_TOP_LAYER  = M6
femc_TOP_LAYER       = M7

# Steps of the eco stage after setup repair (flow/port_clock.tcl)
femc_ECO_STEPS       = flow/port_clock.tcl

# The top reads each placed partition as a macro with its abstract and views.
femc_BLOCK_LEFS      = $(foreach block,$(PARTITIONS),$(BUILD_ROOT)/$(block)/views/$(block).lef)
femc_BLOCK_LIBS_SS   = $(foreach block,$(PARTITIONS),$(BUILD_ROOT)/$(block)/views/$(block)_SS.lib)
femc_BLOCK_LIBS_ALL  = $(foreach block,$(PARTITIONS),$(foreach corner,SS TT FF,$(BUILD_ROOT)/$(block)/views/$(block)_$(corner).lib))
femc_BLOCK_GDS       = $(foreach block,$(PARTITIONS),$(BUILD_ROOT)/$(block)/final/final.gds)
# The top's clock trim reads each partition's mean insertion from its own
# clock report (flow/clock_trim.tcl).
femc_CLOCK_REPORTS   = $(foreach block,$(PARTITIONS),$(foreach corner,SS FF,$(BUILD_ROOT)/$(block)/final/insertion_$(corner).rpt))

stage_env = LEVEL=$(1) BUILD_DIR=$(BUILD_ROOT)/$(1) FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) \
            THREADS=$(FLOW_THREADS) SDC_FILE=constraints/$(1).sdc GRID=$($(1)_GRID) \
            TOP_LAYER=$($(1)_TOP_LAYER) PLACE_DENSITY=$(PLACE_DENSITY) \
            BLOCK_LEFS="$($(1)_BLOCK_LEFS)" BLOCK_LIBS="$($(1)_BLOCK_LIBS_SS)"

# A stage reruns when the content of its inputs changes: each stamp holds a
# checksum of them and is rewritten only when that differs.
define update_stamp
	@mkdir -p $(dir $@)
	@{ echo "$(2)"; cat $(1); } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage that fails leaves no output behind, so the next run repeats it.
.DELETE_ON_ERROR:
FORCE:
.PHONY: FORCE place-all final-all synth-all check-floorplan outline

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------
define level_rules

# Synthesis
$(BUILD_ROOT)/$(1)/synth/inputs.md5: FORCE
	$$(call update_stamp,$$($(1)_RTL) constraints/$(1).sdc tools/synth.tcl,$$($(1)_PARAMS) $$($(1)_KEEP) $$($(1)_BLACKBOXES))

$(BUILD_ROOT)/$(1)/synth/synth.v: $(BUILD_ROOT)/$(1)/synth/inputs.md5
	cd $(CURDIR) && SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD_ROOT)/$(1)/synth SYNTH_SDC=constraints/$(1).sdc \
	    SYNTH_FILES="$$($(1)_RTL)" SYNTH_THREADS=$(FLOW_THREADS) SYNTH_KEEP="$$($(1)_KEEP)" \
	    SYNTH_PARAMS="$$($(1)_PARAMS)" SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    $$(SYNTH) > $(BUILD_ROOT)/$(1)/synth/synth.log 2>&1 || { tail -20 $(BUILD_ROOT)/$(1)/synth/synth.log; exit 1; }
	$$(PYTHON) scripts/vt_share.py $$@ > $(BUILD_ROOT)/$(1)/synth/vt_share.rpt; status=$$$$?; cat $(BUILD_ROOT)/$(1)/synth/vt_share.rpt; exit $$$$status

# Floorplan
$(BUILD_ROOT)/$(1)/floorplan/plan.tcl: $(BUILD_ROOT)/$(1)/synth/synth.v $(OUTLINE) flow/floorplan.py flow/design_data.py
	mkdir -p $$(dir $$@)
	cd flow && OUTLINE=$(CURDIR)/$(OUTLINE) $$(PYTHON) floorplan.py $(1) $(CURDIR)/$(BUILD_ROOT)/$(1)/synth/synth.v $(CURDIR)/$$@

$(BUILD_ROOT)/$(1)/floorplan/inputs.md5: FORCE $(BUILD_ROOT)/$(1)/floorplan/plan.tcl
	$$(call update_stamp,$(BUILD_ROOT)/$(1)/floorplan/plan.tcl $(BUILD_ROOT)/$(1)/synth/synth.v constraints/$(1).sdc flow/libraries.tcl flow/floorplan.tcl flow/pdn_$$($(1)_GRID).tcl flow/scan_swap.tcl $$($(1)_BLOCK_LEFS) $$($(1)_BLOCK_LIBS_SS),)

$(BUILD_ROOT)/$(1)/floorplan/floorplan.odb: $(BUILD_ROOT)/$(1)/floorplan/inputs.md5
	$$(call stage_env,$(1)) $$(PNR) flow/floorplan.tcl > $(BUILD_ROOT)/$(1)/floorplan/floorplan.log 2>&1 \
	    || { tail -20 $(BUILD_ROOT)/$(1)/floorplan/floorplan.log; exit 1; }

# First global placement and scan chains
$(BUILD_ROOT)/$(1)/place/global.md5: FORCE $(BUILD_ROOT)/$(1)/floorplan/floorplan.odb
	$$(call update_stamp,$(BUILD_ROOT)/$(1)/floorplan/inputs.md5 flow/global_place.tcl,$(PLACE_DENSITY))

$(BUILD_ROOT)/$(1)/place/global.odb: $(BUILD_ROOT)/$(1)/place/global.md5
	$$(call stage_env,$(1)) $$(PNR) flow/global_place.tcl > $(BUILD_ROOT)/$(1)/place/global.log 2>&1 \
	    || { tail -20 $(BUILD_ROOT)/$(1)/place/global.log; exit 1; }

$(BUILD_ROOT)/$(1)/place/chains.tcl: $(BUILD_ROOT)/$(1)/place/global.odb flow/scan_chains.py
	$$(PYTHON) flow/scan_chains.py $(1) $(BUILD_ROOT)/$(1)/place/scan_flops.tsv $$@ $(BUILD_ROOT)/$(1)/place/chains.txt

# Placement with timing repair
$(BUILD_ROOT)/$(1)/place/inputs.md5: FORCE $(BUILD_ROOT)/$(1)/place/chains.tcl
	$$(call update_stamp,$(BUILD_ROOT)/$(1)/place/global.md5 $(BUILD_ROOT)/$(1)/place/chains.tcl flow/place.tcl,)

$(BUILD_ROOT)/$(1)/place/place.odb: $(BUILD_ROOT)/$(1)/place/inputs.md5
	$$(call stage_env,$(1)) $$(PNR) flow/place.tcl > $(BUILD_ROOT)/$(1)/place/place.log 2>&1 \
	    || { tail -20 $(BUILD_ROOT)/$(1)/place/place.log; exit 1; }
	$$(PYTHON) scripts/vt_share.py $(BUILD_ROOT)/$(1)/place/place.def > $(BUILD_ROOT)/$(1)/place/vt_share.rpt; status=$$$$?; \
	    cat $(BUILD_ROOT)/$(1)/place/vt_share.rpt; exit $$$$status

$(BUILD_ROOT)/$(1)/place/place.png: $(BUILD_ROOT)/$(1)/place/place.odb flow/image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS="$$($(1)_BLOCK_LEFS)" IMAGE_DEF=$(BUILD_ROOT)/$(1)/place/place.def \
	    IMAGE_PNG=$$@ $$(IMAGE) flow/image.tcl > $(BUILD_ROOT)/$(1)/place/image.log 2>&1

# Clock trees and repair at both corners
$(BUILD_ROOT)/$(1)/cts/inputs.md5: FORCE $(BUILD_ROOT)/$(1)/place/place.odb $$($(1)_CLOCK_REPORTS)
	$$(call update_stamp,$(BUILD_ROOT)/$(1)/place/inputs.md5 flow/cts.tcl flow/clock_trim.tcl flow/libraries.tcl constraints/$(1).sdc $$($(1)_CLOCK_REPORTS),)

$(BUILD_ROOT)/$(1)/cts/cts.odb: $(BUILD_ROOT)/$(1)/cts/inputs.md5
	$$(call stage_env,$(1)) $$(PNR) flow/cts.tcl > $(BUILD_ROOT)/$(1)/cts/cts.log 2>&1 \
	    || { tail -20 $(BUILD_ROOT)/$(1)/cts/cts.log; exit 1; }
	cat $(BUILD_ROOT)/$(1)/cts/reports/summary.rpt

# Global routing
$(BUILD_ROOT)/$(1)/groute/inputs.md5: FORCE $(BUILD_ROOT)/$(1)/cts/cts.odb
	$$(call update_stamp,$(BUILD_ROOT)/$(1)/cts/inputs.md5 flow/groute.tcl,)

$(BUILD_ROOT)/$(1)/groute/groute.odb: $(BUILD_ROOT)/$(1)/groute/inputs.md5
	$$(call stage_env,$(1)) $$(PNR) flow/groute.tcl > $(BUILD_ROOT)/$(1)/groute/groute.log 2>&1 \
	    || { tail -20 $(BUILD_ROOT)/$(1)/groute/groute.log; exit 1; }
	cat $(BUILD_ROOT)/$(1)/groute/reports/summary.rpt

# Detailed routing
$(BUILD_ROOT)/$(1)/route/inputs.md5: FORCE $(BUILD_ROOT)/$(1)/groute/groute.odb
	$$(call update_stamp,$(BUILD_ROOT)/$(1)/groute/inputs.md5 flow/route.tcl,)

$(BUILD_ROOT)/$(1)/route/route.odb: $(BUILD_ROOT)/$(1)/route/inputs.md5
	$$(call stage_env,$(1)) $$(PNR) flow/route.tcl > $(BUILD_ROOT)/$(1)/route/route.log 2>&1 \
	    || { tail -20 $(BUILD_ROOT)/$(1)/route/route.log; exit 1; }
	grep '^route:' $(BUILD_ROOT)/$(1)/route/route.log

# Setup repair at SS alone, the level's own steps, then hold repair at FF
# alone
$(BUILD_ROOT)/$(1)/eco/inputs.md5: FORCE $(BUILD_ROOT)/$(1)/route/route.odb
	$$(call update_stamp,$(BUILD_ROOT)/$(1)/route/inputs.md5 flow/eco.tcl flow/hold.tcl $$($(1)_ECO_STEPS),)

$(BUILD_ROOT)/$(1)/eco/eco.odb: $(BUILD_ROOT)/$(1)/eco/inputs.md5
	$$(call stage_env,$(1)) $$(PNR) flow/eco.tcl > $(BUILD_ROOT)/$(1)/eco/eco.log 2>&1 \
	    || { tail -20 $(BUILD_ROOT)/$(1)/eco/eco.log; exit 1; }
	grep '^eco:' $(BUILD_ROOT)/$(1)/eco/eco.log
	for step in $$($(1)_ECO_STEPS); do \
	    log=$(BUILD_ROOT)/$(1)/eco/$$$$(basename $$$$step .tcl).log; \
	    $$(call stage_env,$(1)) $$(PNR) $$$$step > $$$$log 2>&1 || { tail -20 $$$$log; exit 1; }; \
	    grep "^$$$$(basename $$$$step .tcl):" $$$$log; \
	done
	for pass in 1 2; do \
	    $$(call stage_env,$(1)) CORNER=FF $$(PNR) flow/hold.tcl > $(BUILD_ROOT)/$(1)/eco/hold_check.log 2>&1 \
	        || { tail -20 $(BUILD_ROOT)/$(1)/eco/hold_check.log; exit 1; }; \
	    grep '^hold:' $(BUILD_ROOT)/$(1)/eco/hold_check.log; \
	    slack=$$$$(cat $(BUILD_ROOT)/$(1)/eco/hold_slack.txt); \
	    margin=$$$$(echo "$$$$slack $$$$pass" | awk '$$$$1 < 0 { printf "%d", 8 + 10 * $$$$2 }'); \
	    [ -n "$$$$margin" ] || break; \
	    $$(call stage_env,$(1)) CORNERS="SS FF" HOLD_MARGIN=$$$$margin $$(PNR) flow/hold.tcl > $(BUILD_ROOT)/$(1)/eco/hold_$$$$pass.log 2>&1 \
	        || { tail -20 $(BUILD_ROOT)/$(1)/eco/hold_$$$$pass.log; exit 1; }; \
	    grep '^hold:' $(BUILD_ROOT)/$(1)/eco/hold_$$$$pass.log; \
	done

# Hand-off files
$(BUILD_ROOT)/$(1)/final/inputs.md5: FORCE $(BUILD_ROOT)/$(1)/eco/eco.odb
	$$(call update_stamp,$(BUILD_ROOT)/$(1)/eco/inputs.md5 flow/final.tcl flow/corner_report.tcl $$($(1)_BLOCK_GDS),)

$(BUILD_ROOT)/$(1)/final/final.odb: $(BUILD_ROOT)/$(1)/final/inputs.md5
	$$(call stage_env,$(1)) BLOCK_GDS="$$($(1)_BLOCK_GDS)" $$(PNR) flow/final.tcl > $(BUILD_ROOT)/$(1)/final/final.log 2>&1 \
	    || { tail -20 $(BUILD_ROOT)/$(1)/final/final.log; exit 1; }
	$$(call stage_env,$(1)) CORNER=FF $$(PNR) flow/corner_report.tcl > $(BUILD_ROOT)/$(1)/final/corner_FF.log 2>&1 \
	    || { tail -20 $(BUILD_ROOT)/$(1)/final/corner_FF.log; exit 1; }
	cat $(BUILD_ROOT)/$(1)/final/reports/summary.rpt $(BUILD_ROOT)/$(1)/final/reports/summary_FF.rpt
	$$(PYTHON) scripts/vt_share.py $(BUILD_ROOT)/$(1)/final/final.def > $(BUILD_ROOT)/$(1)/final/vt_share.rpt; status=$$$$?; \
	    cat $(BUILD_ROOT)/$(1)/final/vt_share.rpt; exit $$$$status

# Clock insertion of the routed level, which the top's trim reads. The
# report's judgments are made by check-clocks, which writes the report again
# while other steps may read this copy. A run that writes no report fails.
$(BUILD_ROOT)/$(1)/final/insertion_%.rpt: $(BUILD_ROOT)/$(1)/final/final.odb flow/clock_report.tcl
	rm -f $$@ $(BUILD_ROOT)/$(1)/final/reports/clock_$$*.rpt
	-$$(call stage_env,$(1)) CORNER=$$* REPORT_STAGE=final PARTITION_STAGE=final $$(PNR) flow/clock_report.tcl \
	    > $(BUILD_ROOT)/$(1)/final/clock_$$*.log 2>&1
	@test -s $(BUILD_ROOT)/$(1)/final/reports/clock_$$*.rpt \
	    || { tail -20 $(BUILD_ROOT)/$(1)/final/clock_$$*.log; echo "no clock report for $$@"; exit 1; }
	cp $(BUILD_ROOT)/$(1)/final/reports/clock_$$*.rpt $$@

# The final stage writes the DEF, GDS and netlist beside its database.
$(BUILD_ROOT)/$(1)/final/final.gds $(BUILD_ROOT)/$(1)/final/final.def: $(BUILD_ROOT)/$(1)/final/final.odb ;

cts-$(1): $(BUILD_ROOT)/$(1)/cts/cts.odb
groute-$(1): $(BUILD_ROOT)/$(1)/groute/groute.odb
route-$(1): $(BUILD_ROOT)/$(1)/route/route.odb
eco-$(1): $(BUILD_ROOT)/$(1)/eco/eco.odb
final-$(1): $(BUILD_ROOT)/$(1)/final/final.odb
.PHONY: cts-$(1) groute-$(1) route-$(1) eco-$(1) final-$(1)

synth-$(1): $(BUILD_ROOT)/$(1)/synth/synth.v
floorplan-$(1): $(BUILD_ROOT)/$(1)/floorplan/floorplan.odb
place-$(1): $(BUILD_ROOT)/$(1)/place/place.odb $(BUILD_ROOT)/$(1)/place/place.png
.PHONY: synth-$(1) floorplan-$(1) place-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------
# One session a corner, from constraints without set_driving_cell: a driving
# cell on the clock port would be counted into every arc of the view.
define view_rules
$(BUILD_ROOT)/$(1)/views/views.sdc: constraints/$(1).sdc
	mkdir -p $$(dir $$@)
	grep -v '^set_driving_cell' $$< > $$@

$(BUILD_ROOT)/$(1)/views/$(1)_%.lib: $(BUILD_ROOT)/$(1)/final/final.odb $(BUILD_ROOT)/$(1)/views/views.sdc flow/views.tcl
	$$(call stage_env,$(1)) SDC_FILE=$(BUILD_ROOT)/$(1)/views/views.sdc CORNER=$$* \
	    $$(PNR) flow/views.tcl > $(BUILD_ROOT)/$(1)/views/views_$$*.log 2>&1 \
	    || { tail -20 $(BUILD_ROOT)/$(1)/views/views_$$*.log; exit 1; }

$(BUILD_ROOT)/$(1)/views/$(1).lef: $(BUILD_ROOT)/$(1)/views/$(1)_SS.lib

views-$(1): $(BUILD_ROOT)/$(1)/views/$(1).lef $(foreach corner,SS TT FF,$(BUILD_ROOT)/$(1)/views/$(1)_$(corner).lib)
.PHONY: views-$(1)
endef

$(foreach level,$(PARTITIONS),$(eval $(call view_rules,$(level))))

$(BUILD_ROOT)/femc/floorplan/inputs.md5: $(femc_BLOCK_LEFS) $(femc_BLOCK_LIBS_ALL)
$(BUILD_ROOT)/femc/final/inputs.md5: $(femc_BLOCK_GDS)

# ----------------------------------------------------------------------------
# Whole flow and checks
# ----------------------------------------------------------------------------
synth-all: $(foreach level,$(LEVELS),synth-$(level))
place-all: $(foreach level,$(LEVELS),place-$(level))
final-all: $(foreach level,$(LEVELS),final-$(level))

# Outline from the synthesized area of every level; the result is committed.
outline: $(foreach level,$(LEVELS),$(BUILD_ROOT)/$(level)/synth/synth.v)
	cd flow && OUTLINE=$(CURDIR)/$(OUTLINE) $(PYTHON) outline.py $(foreach level,$(LEVELS),$(CURDIR)/$(BUILD_ROOT)/$(level)/synth/synth.v)

check-floorplan: place-all
	$(PYTHON) scripts/check_floorplan.py --build $(BUILD_ROOT) $(LEVELS)
