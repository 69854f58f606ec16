# ============================================================================
# top.mk : replay-priority top on the revised slice
# ============================================================================

ECO_TOP  = $(ECO_ROOT)/femc

.PHONY: eco-top eco-check-top eco-check-clocks eco-check-ir-flat

# ----------------------------------------------------------------------------
# Partitions under the revised top
# ----------------------------------------------------------------------------
# The revised slice's views come from the ECO stage (eco/eco.mk).
# The port unit is the same layout in both revisions, so its base views and
# GDS serve.
eco_BLOCK_LEFS    = $(ECO_BANK)/views/femc_bank.lef $(BUILD_ROOT)/femc_port/views/femc_port.lef
eco_BLOCK_LIBS_SS = $(ECO_BANK)/views/femc_bank_SS.lib $(BUILD_ROOT)/femc_port/views/femc_port_SS.lib
eco_BLOCK_GDS     = $(ECO_BANK)/final/final.gds $(BUILD_ROOT)/femc_port/final/final.gds
eco_BANK_VIEWS    = $(ECO_BANK)/views/femc_bank.lef $(foreach corner,SS TT FF,$(ECO_BANK)/views/femc_bank_$(corner).lib)
eco_PORT_VIEWS    = $(BUILD_ROOT)/femc_port/views/femc_port.lef \
                    $(foreach corner,SS TT FF,$(BUILD_ROOT)/femc_port/views/femc_port_$(corner).lib)

eco_top_env = $(call stage_env,femc) BUILD_DIR=$(ECO_TOP) \
              BLOCK_LEFS="$(eco_BLOCK_LEFS)" BLOCK_LIBS="$(eco_BLOCK_LIBS_SS)"

# ----------------------------------------------------------------------------
# Frozen top
# ----------------------------------------------------------------------------
# The base top's routed database is taken as it stands. The final stage reads
# its start from eco/eco.odb, and finds every gap already filled.
$(ECO_TOP)/eco/eco.odb: $(BUILD_ROOT)/femc/final/final.odb
	mkdir -p $(dir $@)
	cp $< $@

$(ECO_TOP)/final/inputs.md5: FORCE $(ECO_TOP)/eco/eco.odb $(eco_BANK_VIEWS) $(eco_PORT_VIEWS) \
                             $(BUILD_ROOT)/femc_port/final/final.gds
	$(call update_stamp,$(ECO_TOP)/eco/eco.odb flow/final.tcl flow/corner_report.tcl flow/libraries.tcl \
	    $(eco_BANK_VIEWS) $(eco_PORT_VIEWS) $(eco_BLOCK_GDS),)

# Layout, netlist, parasitics, GDS and SS reports, then the FF reports
$(ECO_TOP)/final/final.odb: $(ECO_TOP)/final/inputs.md5
	$(eco_top_env) BLOCK_GDS="$(eco_BLOCK_GDS)" $(PNR) flow/final.tcl > $(ECO_TOP)/final/final.log 2>&1 \
	    || { tail -20 $(ECO_TOP)/final/final.log; exit 1; }
	$(eco_top_env) CORNER=FF $(PNR) flow/corner_report.tcl > $(ECO_TOP)/final/corner_FF.log 2>&1 \
	    || { tail -20 $(ECO_TOP)/final/corner_FF.log; exit 1; }
	cat $(ECO_TOP)/final/reports/summary.rpt $(ECO_TOP)/final/reports/summary_FF.rpt
	$(PYTHON) scripts/vt_share.py $(ECO_TOP)/final/final.def > $(ECO_TOP)/final/vt_share.rpt; status=$$?; \
	    cat $(ECO_TOP)/final/vt_share.rpt; exit $$status

$(ECO_TOP)/final/final.gds $(ECO_TOP)/final/final.def: $(ECO_TOP)/final/final.odb ;

eco-top: $(ECO_TOP)/final/final.odb

# The top's own layout stays the base top's: placement, pins, outline and
# wiring, so the DEF must match it byte for byte.
eco-check-top: eco-top
	@if cmp -s $(BUILD_ROOT)/femc/final/final.def $(ECO_TOP)/final/final.def; then \
	    echo "PASS eco-check-top: $(ECO_TOP)/final/final.def equals the base top's"; \
	else \
	    echo "FAIL eco-check-top: $(ECO_TOP)/final/final.def differs from $(BUILD_ROOT)/femc/final/final.def"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Clock insertion and partition balance
# ----------------------------------------------------------------------------
# As check-clocks, on the revised slice and top. The port unit's reports are
# made again in its base folder, where the top's balance looks for them.
eco_clock_report = CORNER=$$corner REPORT_STAGE=final PARTITION_STAGE=final $(PNR) flow/clock_report.tcl \
                       > $(1)/final/clock_$$corner.log 2>&1 || status=1; \
                   grep -E '^(PASS|FAIL)' $(1)/final/reports/clock_$$corner.rpt || status=1

eco-check-clocks: eco-top
	@status=0; \
	for corner in SS FF; do \
	    $(call stage_env,femc_bank) BUILD_DIR=$(ECO_BANK) $(call eco_clock_report,$(ECO_BANK)); \
	    $(call stage_env,femc_port) $(call eco_clock_report,$(BUILD_ROOT)/femc_port); \
	    $(eco_top_env) $(call eco_clock_report,$(ECO_TOP)); \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Flat static drop of the revised top
# ----------------------------------------------------------------------------
# As check-ir-flat, on the revised top and slice with the power of their own
# whole sign-off runs, and the port unit's of the base revision (the same
# layout). Run after the whole runs of femc_bank_replay and femc_replay.
ECO_IR_FLAT = $(ECO_ROOT)/ir_flat
# The runs whose power the cells draw (another --out of a run may be named)
ECO_TOP_SIGNOFF  ?= $(BUILD_ROOT)/signoff/femc_replay
ECO_BANK_SIGNOFF ?= $(BUILD_ROOT)/signoff/femc_bank_replay

eco-check-ir-flat: eco-top
	rm -rf $(ECO_IR_FLAT)/inputs
	mkdir -p $(ECO_IR_FLAT)/inputs
	ln -s $(abspath $(ECO_TOP)/final/final.def) $(ECO_IR_FLAT)/inputs/femc.def
	ln -s $(abspath $(ECO_BANK)/final/final.def) $(ECO_IR_FLAT)/inputs/femc_bank.def
	ln -s $(abspath $(BUILD_ROOT)/femc_port/final/final.def) $(ECO_IR_FLAT)/inputs/femc_port.def
	ln -s $(abspath $(ECO_TOP_SIGNOFF)/power/instances.tsv) $(ECO_IR_FLAT)/inputs/femc.tsv
	ln -s $(abspath $(ECO_BANK_SIGNOFF)/power/instances.tsv) $(ECO_IR_FLAT)/inputs/femc_bank.tsv
	ln -s $(abspath $(BUILD_ROOT)/signoff/femc_port/power/instances.tsv) $(ECO_IR_FLAT)/inputs/femc_port.tsv
	$(PYTHON) scripts/ir_flat.py --inputs $(ECO_IR_FLAT)/inputs --out $(ECO_IR_FLAT) --tool "$(DROP)"

# ----------------------------------------------------------------------------
# Flat timing of the revised top
# ----------------------------------------------------------------------------
# As flat-timing, on a build root of links: the revised top and slice and the
# base port unit.
ECO_FLAT_ROOT = $(ECO_ROOT)/flat_root

.PHONY: eco-flat-timing

eco-flat-timing: eco-top
	rm -rf $(ECO_FLAT_ROOT)
	mkdir -p $(ECO_FLAT_ROOT)
	ln -s $(abspath $(ECO_TOP)) $(ECO_FLAT_ROOT)/femc
	ln -s $(abspath $(ECO_BANK)) $(ECO_FLAT_ROOT)/femc_bank
	ln -s $(abspath $(BUILD_ROOT)/femc_port) $(ECO_FLAT_ROOT)/femc_port
	$(MAKE) --no-print-directory flat-timing BUILD_ROOT=$(ECO_FLAT_ROOT) FLAT_DIR=$(ECO_ROOT)/flat
