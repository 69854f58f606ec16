# ============================================================================
# eco.mk : replay-priority revision, patched sources
# ============================================================================

ECO_ROOT    ?= $(BUILD_ROOT)/eco
ECO_SOURCE   = $(ECO_ROOT)/source
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))

.PHONY: eco-source

# ----------------------------------------------------------------------------
# Patched copy of the RTL and testbench
# ----------------------------------------------------------------------------
# The base revision's files stay as they are. The copy is made again when the
# content of the sources or the patches changes.
$(ECO_SOURCE)/inputs.md5: FORCE
	$(call update_stamp,$(shell find rtl tb -type f | sort) $(ECO_PATCHES),)

$(ECO_SOURCE)/stamp: $(ECO_SOURCE)/inputs.md5
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	touch $@

eco-source: $(ECO_SOURCE)/stamp

# ----------------------------------------------------------------------------
# Slice of the new revision: synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The new netlist is written under the revision's build root, where the
# sign-off configuration of the revision and the equivalence check read it.
ECO_BANK      = $(ECO_ROOT)/femc_bank
ECO_BANK_RTL  = $(addprefix $(ECO_SOURCE)/,$(COMMON_RTL) $(call rtl_files,rtl/bank/*.sv))

.PHONY: eco-synth-femc_bank

$(ECO_BANK)/synth/synth.v: $(ECO_SOURCE)/stamp constraints/femc_bank.sdc tools/synth.tcl
	mkdir -p $(dir $@)
	SYNTH_TOP=femc_bank SYNTH_OUT=$(ECO_BANK)/synth SYNTH_SDC=constraints/femc_bank.sdc \
	    SYNTH_FILES="$(ECO_BANK_RTL)" SYNTH_THREADS=$(FLOW_THREADS) SYNTH_KEEP="$(femc_bank_KEEP)" \
	    SYNTH_PARAMS="$(femc_bank_PARAMS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(SYNTH) > $(ECO_BANK)/synth/synth.log 2>&1 || { tail -20 $(ECO_BANK)/synth/synth.log; exit 1; }
	$(PYTHON) scripts/vt_share.py $@ > $(ECO_BANK)/synth/vt_share.rpt; status=$$?; cat $(ECO_BANK)/synth/vt_share.rpt; exit $$status

eco-synth-femc_bank: $(ECO_BANK)/synth/synth.v
