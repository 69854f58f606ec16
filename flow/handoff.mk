# ============================================================================
# handoff.mk : hand-off files of both revisions
# ============================================================================

HANDOFF_ROOT    ?= $(BUILD_ROOT)/handoff
REVISIONS       ?= base replay
HANDOFF_CORNERS  = SS TT FF
HANDOFF_MODES    = func shift
HANDOFF_THREADS ?= 4
KLAYOUT_PYTHON  ?= $(or $(PYTHON_EXE),$(PYTHON))

# Layout of each level in each revision; both revisions share the port unit.
base_root_femc_bank   = $(BUILD_ROOT)
base_root_femc_port   = $(BUILD_ROOT)
base_root_femc        = $(BUILD_ROOT)
replay_root_femc_bank = $(ECO_ROOT)
replay_root_femc_port = $(BUILD_ROOT)
replay_root_femc      = $(ECO_ROOT)

base_title   = base
replay_title = replay-priority

.PHONY: handoff handoff-check $(foreach revision,base replay,handoff-$(revision) handoff-inputs-$(revision) handoff-check-$(revision))

ifneq ($(filter handoff handoff-check,$(MAKECMDGOALS)),)
ifneq ($(filter-out base replay,$(REVISIONS)),)
$(error REVISIONS holds $(filter-out base replay,$(REVISIONS)); the revisions are base and replay)
endif
endif

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The base revision's layouts are brought up to date by their own rules. The
# replay-priority revision's come from its ECO stage, which this file does not
# run, so its inputs are only looked for: one that is missing drops out of the
# prerequisites and the revision's input check stops the build by name. Files
# of the handoff/ folders have rules here at either root.
handoff_external_file = $(and $(filter $(ECO_ROOT)/%,$(1)),$(if $(findstring /handoff/,$(1)),,$(1)))
handoff_input = $(foreach file,$(1),$(if $(call handoff_external_file,$(file)),$(wildcard $(file)),$(file)))

# The final stage writes its netlist beside the database.
$(foreach level,$(LEVELS),$(eval $(BUILD_ROOT)/$(level)/final/final.v: $(BUILD_ROOT)/$(level)/final/final.odb ;))

# Slice views that the top reads: $(1) root of the slice, $(2) corner
handoff_slice_views = $(1)/femc_bank/views/femc_bank.lef $(BUILD_ROOT)/femc_port/views/femc_port.lef \
                      $(foreach corner,$(2),$(1)/femc_bank/views/femc_bank_$(corner).lib $(BUILD_ROOT)/femc_port/views/femc_port_$(corner).lib)

# Files of one level: $(1) revision, $(2) level
handoff_sources = $(foreach kind,final/final.gds final/final.v,$($(1)_root_$(2))/$(2)/$(kind)) \
                  $(if $(filter femc,$(2)),,$($(1)_root_$(2))/$(2)/views/$(2).lef \
                      $(foreach corner,$(HANDOFF_CORNERS),$($(1)_root_$(2))/$(2)/views/$(2)_$(corner).lib))
handoff_external = $(filter $(ECO_ROOT)/%,$(foreach level,$(LEVELS),$(call handoff_sources,$(1),$(level)) \
                       $($(1)_root_$(level))/$(level)/final/final.odb))

define handoff_input_rules
handoff-inputs-$(1):
	@missing=0; \
	for file in $(call handoff_external,$(1)); do \
	    [ -f $$$$file ] || { echo "handoff: $$$$file is missing: the $($(1)_title) revision's layout is not built"; missing=1; }; \
	done; \
	[ $$$$missing -eq 0 ] || { echo "handoff: the $($(1)_title) revision is not handed off (run its ECO stage first, or give REVISIONS=base)"; exit 1; }
endef

$(foreach revision,base replay,$(eval $(call handoff_input_rules,$(revision))))

# ----------------------------------------------------------------------------
# Parasitics, constraints and the top's views of one layout
# ----------------------------------------------------------------------------
# $(1) layout root, $(2) level, $(3) revision, $(4) root of the slice that the
# top reads. Each router session takes one corner or one mode.
handoff_env = LEVEL=$(2) BUILD_DIR=$(1)/$(2) FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) \
              THREADS=$(HANDOFF_THREADS) TOP_LAYER=$($(2)_TOP_LAYER) \
              BLOCK_LEFS="$(if $(filter femc,$(2)),$(strip $(call handoff_slice_views,$(3))))" \
              BLOCK_LIBS="$(if $(filter femc,$(2)),$(filter %_SS.lib,$(call handoff_slice_views,$(3),SS)))"

define handoff_layout_rules
# Extraction at one corner
$(1)/$(2)/handoff/$(2)_%.spef: $(call handoff_input,$(1)/$(2)/final/final.odb) flow/handoff_spef.tcl flow/libraries.tcl \
        $(call handoff_input,$(if $(filter femc,$(2)),$(call handoff_slice_views,$(4),$(HANDOFF_CORNERS)))) | handoff-inputs-$(3)
	mkdir -p $$(dir $$@)
	$(call handoff_env,$(1),$(2),$(4)) CORNER=$$* SPEF_FILE=$$@ \
	    $$(PNR) flow/handoff_spef.tcl > $(1)/$(2)/handoff/spef_$$*.log 2>&1 \
	    || { tail -20 $(1)/$(2)/handoff/spef_$$*.log; exit 1; }

# Constraints of one mode, on the slow corner's parasitics
$(1)/$(2)/handoff/$(2)_%.sdc: $(1)/$(2)/handoff/$(2)_SS.spef constraints/$(2).sdc flow/handoff_sdc.tcl | handoff-inputs-$(3)
	$(call handoff_env,$(1),$(2),$(4)) CORNER=SS MODE=$$* SDC_FILE=constraints/$(2).sdc SPEF_FILE=$$< SDC_OUT=$$@ \
	    $$(PNR) flow/handoff_sdc.tcl > $(1)/$(2)/handoff/sdc_$$*.log 2>&1 \
	    || { tail -20 $(1)/$(2)/handoff/sdc_$$*.log; exit 1; }
endef

# The top's timing view and abstract, as the partitions' views are written:
# $(1) layout root, $(2) revision, $(3) root of the slice that the top reads
define handoff_top_rules
$(1)/femc/handoff/views.sdc: constraints/femc.sdc
	mkdir -p $$(dir $$@)
	grep -v '^set_driving_cell' $$< > $$@

$(1)/femc/handoff/femc_%.lib: $(1)/femc/handoff/femc_%.spef $(1)/femc/handoff/views.sdc flow/handoff_views.tcl \
        $(call handoff_input,$(call handoff_slice_views,$(3),$(HANDOFF_CORNERS))) | handoff-inputs-$(2)
	$(call handoff_env,$(1),femc,$(3)) CORNER=$$* SPEF_FILE=$$< SDC_FILE=$(1)/femc/handoff/views.sdc VIEW_DIR=$(1)/femc/handoff \
	    $$(PNR) flow/handoff_views.tcl > $(1)/femc/handoff/views_$$*.log 2>&1 \
	    || { tail -20 $(1)/femc/handoff/views_$$*.log; exit 1; }

$(1)/femc/handoff/femc.lef: $(1)/femc/handoff/femc_SS.lib
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_layout_rules,$(BUILD_ROOT),$(level),base,$(BUILD_ROOT))))
$(foreach level,femc_bank femc,$(eval $(call handoff_layout_rules,$(ECO_ROOT),$(level),replay,$(ECO_ROOT))))
$(eval $(call handoff_top_rules,$(BUILD_ROOT),base,$(BUILD_ROOT)))
$(eval $(call handoff_top_rules,$(ECO_ROOT),replay,$(ECO_ROOT)))

# ----------------------------------------------------------------------------
# Hand-off folder of one revision
# ----------------------------------------------------------------------------
# Each entry is FILE=SOURCE, for the copy and for the manifest.
handoff_views_of = $(if $(filter femc,$(2)),$(1)/femc/handoff,$(1)/$(2)/views)

define handoff_entries
$(HANDOFF_ROOT)/$(1)/$(2)/$(2).gds=$($(1)_root_$(2))/$(2)/final/final.gds
$(HANDOFF_ROOT)/$(1)/$(2)/$(2).v=$($(1)_root_$(2))/$(2)/final/final.v
$(HANDOFF_ROOT)/$(1)/$(2)/$(2).lef=$(call handoff_views_of,$($(1)_root_$(2)),$(2))/$(2).lef
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ROOT)/$(1)/$(2)/$(2)_$(corner).lib=$(call handoff_views_of,$($(1)_root_$(2)),$(2))/$(2)_$(corner).lib)
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ROOT)/$(1)/$(2)/$(2)_$(corner).spef=$($(1)_root_$(2))/$(2)/handoff/$(2)_$(corner).spef)
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_ROOT)/$(1)/$(2)/$(2)_$(mode).sdc=$($(1)_root_$(2))/$(2)/handoff/$(2)_$(mode).sdc)
endef

handoff_entries_of = $(foreach level,$(LEVELS),$(strip $(call handoff_entries,$(1),$(level))))
handoff_files_of   = $(foreach entry,$(call handoff_entries_of,$(1)),$(firstword $(subst =, ,$(entry))))

define handoff_copy_rule
$(firstword $(subst =, ,$(2))): $(call handoff_input,$(lastword $(subst =, ,$(2)))) | handoff-inputs-$(1)
	@mkdir -p $$(dir $$@)
	cp $(lastword $(subst =, ,$(2))) $$@
endef

define handoff_revision_rules
$(foreach entry,$(call handoff_entries_of,$(1)),$(eval $(call handoff_copy_rule,$(1),$(entry))))

$(HANDOFF_ROOT)/$(1)/manifest.rst: $(call handoff_files_of,$(1)) scripts/handoff_manifest.py FORCE | handoff-inputs-$(1)
	@$$(PYTHON) scripts/handoff_manifest.py --revision $(1) --out $$@ $(call handoff_entries_of,$(1))

handoff-$(1): $(HANDOFF_ROOT)/$(1)/manifest.rst

handoff-check-$(1): handoff-$(1)
	$$(KLAYOUT_PYTHON) scripts/handoff_check.py --router "$$(PNR)" --platform $(PLATFORM_DIR) \
	    --threads $(HANDOFF_THREADS) $(HANDOFF_ROOT)/$(1)
endef

$(foreach revision,base replay,$(eval $(call handoff_revision_rules,$(revision))))

handoff: $(foreach revision,$(REVISIONS),handoff-$(revision))
handoff-check: $(foreach revision,$(REVISIONS),handoff-check-$(revision))
