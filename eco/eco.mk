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
# Simulation of the patched copy
# ----------------------------------------------------------------------------
# make sim-4state SIM_4STATE_FILELIST=$(ECO_FILELIST) SIM_BUILD=$(ECO_ROOT)/tb
# runs the patched testbench on the patched RTL.
ECO_FILELIST = $(ECO_SOURCE)/files.f

.PHONY: eco-files eco-limit-fault

$(ECO_FILELIST): $(ECO_SOURCE)/stamp
	@printf '%s\n' +incdir+$(ECO_SOURCE)/tb $(addprefix $(ECO_SOURCE)/,$(SIM_RTL) $(SIM_TB)) > $@

eco-files: $(ECO_FILELIST)

# ----------------------------------------------------------------------------
# Raw wake check on a bad input
# ----------------------------------------------------------------------------
# A copy of the patched sources with a loss limit of 12 must fail
# barrier_hotspot on the raw wake-to-replay check, both in the latency
# monitor and at the DRAM pins, which is the check of the sign-off bench.
# The target passes only when that run ends with both failures, so a run
# that does not compile or stops early fails it.
ECO_FAULT = $(ECO_ROOT)/fault/loss_limit

eco-limit-fault: $(ECO_SOURCE)/stamp
	rm -rf $(ECO_FAULT)
	mkdir -p $(ECO_FAULT)/runs
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_FAULT)/
	sed -i 's/REPLAY_LOSS_LIMIT = 4;/REPLAY_LOSS_LIMIT = 12;/' $(ECO_FAULT)/rtl/bank/femc_bank_pkg.sv
	grep -q 'REPLAY_LOSS_LIMIT = 12;' $(ECO_FAULT)/rtl/bank/femc_bank_pkg.sv
	@printf '%s\n' +incdir+$(ECO_FAULT)/tb $(addprefix $(ECO_FAULT)/,$(SIM_RTL) $(SIM_TB)) > $(ECO_FAULT)/files.f
	! $(MAKE) --no-print-directory sim-4state SIM_4STATE_FILELIST=$(ECO_FAULT)/files.f \
	    SIM_BUILD=$(ECO_FAULT)/runs SIM_4STATE_TESTS=barrier_hotspot SIM_THREADS=2
	grep -E '^FIGURE wake_to_replay(_raw)?_cycles' $(ECO_FAULT)/runs/barrier_hotspot.4state.log
	grep -E '^barrier words: ' $(ECO_FAULT)/runs/barrier_hotspot.4state.log
	grep -E '^BENCH FAIL latency' $(ECO_FAULT)/runs/barrier_hotspot.4state.log
	grep -q 'within the budgets (limit 7)' $(ECO_FAULT)/runs/barrier_hotspot.4state.log
	grep -q 'at the DRAM pins (limit 7)' $(ECO_FAULT)/runs/barrier_hotspot.4state.log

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

# ----------------------------------------------------------------------------
# Slice of the new revision: ECO stage on the routed base slice
# ----------------------------------------------------------------------------
# The stage runs one router session at a time with its own thread count.
ECO_THREADS  ?= 4
ECO_LIMIT    ?= 300
ECO_MODES     = layout func shift
ECO_TIMING    = $(foreach corner,SS FF,$(foreach mode,$(ECO_MODES),$(corner)_$(mode)))
ECO_BASE      = $(BUILD_ROOT)/femc_bank

eco_env = $(call stage_env,femc_bank) BUILD_DIR=$(ECO_BANK) BASE_DIR=$(ECO_BASE) THREADS=$(ECO_THREADS)

.PHONY: eco-stage-femc_bank eco-timing eco-views eco-count eco-count-case eco-equiv-femc_bank eco-equiv-direct eco-scan-shift

$(ECO_BANK)/final/inputs.md5: FORCE $(ECO_BASE)/final/final.odb
	$(call update_stamp,$(ECO_BASE)/final/inputs.md5 eco/replay_priority.tcl flow/libraries.tcl constraints/femc_bank.sdc,)

$(ECO_BANK)/final/final.odb: $(ECO_BANK)/final/inputs.md5
	$(eco_env) $(PNR) eco/replay_priority.tcl > $(ECO_BANK)/final/final.log 2>&1 \
	    || { tail -20 $(ECO_BANK)/final/final.log; exit 1; }
	grep -E '^(eco:|worst slack)' $(ECO_BANK)/final/final.log

$(ECO_BANK)/final/final.def $(ECO_BANK)/final/final.v $(ECO_BANK)/final/final.spef $(ECO_BANK)/final/final.gds \
$(ECO_BANK)/final/renamed.tsv: $(ECO_BANK)/final/final.odb ;

# Chain list of the new netlist, read by the scan shift test
$(ECO_BANK)/final/chains.txt: $(ECO_BANK)/final/final.v $(ECO_BANK)/final/renamed.tsv eco/scan_list.py
	$(PYTHON) eco/scan_list.py --base $(ECO_BASE)/place --eco $(ECO_BANK)/final

# Timing at SS and FF in every mode, before and after the ECO, one session each
$(ECO_BANK)/final/reports/summary_%.rpt: $(ECO_BANK)/final/final.odb eco/timing_report.tcl
	$(eco_env) CORNER=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) REPORT_DIR=$(ECO_BANK)/final/reports \
	    $(PNR) eco/timing_report.tcl > $(ECO_BANK)/final/report_$*.log 2>&1 || { tail -20 $(ECO_BANK)/final/report_$*.log; exit 1; }

$(ECO_BANK)/base/reports/summary_%.rpt: $(ECO_BASE)/final/final.odb eco/timing_report.tcl
	mkdir -p $(ECO_BANK)/base
	$(eco_env) BUILD_DIR=$(ECO_BASE) CORNER=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) \
	    REPORT_DIR=$(ECO_BANK)/base/reports $(PNR) eco/timing_report.tcl > $(ECO_BANK)/base/report_$*.log 2>&1 \
	    || { tail -20 $(ECO_BANK)/base/report_$*.log; exit 1; }

eco-timing: $(foreach tag,$(ECO_TIMING),$(ECO_BANK)/base/reports/summary_$(tag).rpt $(ECO_BANK)/final/reports/summary_$(tag).rpt)
	@printf '%-10s %12s %12s %12s %12s\n' corner_mode "setup base" "setup eco" "hold base" "hold eco"
	@for tag in $(ECO_TIMING); do \
	    printf '%-10s %12s %12s %12s %12s\n' $$tag \
	        $$(awk '/worst slack max/ {print $$4}' $(ECO_BANK)/base/reports/summary_$$tag.rpt) \
	        $$(awk '/worst slack max/ {print $$4}' $(ECO_BANK)/final/reports/summary_$$tag.rpt) \
	        $$(awk '/worst slack min/ {print $$4}' $(ECO_BANK)/base/reports/summary_$$tag.rpt) \
	        $$(awk '/worst slack min/ {print $$4}' $(ECO_BANK)/final/reports/summary_$$tag.rpt); \
	done

# Views for the top, one session a corner, from constraints without set_driving_cell
$(ECO_BANK)/views/views.sdc: constraints/femc_bank.sdc
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

$(ECO_BANK)/views/femc_bank_%.lib: $(ECO_BANK)/final/final.odb $(ECO_BANK)/views/views.sdc flow/views.tcl
	$(eco_env) SDC_FILE=$(ECO_BANK)/views/views.sdc CORNER=$* $(PNR) flow/views.tcl > $(ECO_BANK)/views/views_$*.log 2>&1 \
	    || { tail -20 $(ECO_BANK)/views/views_$*.log; exit 1; }

$(ECO_BANK)/views/femc_bank.lef: $(ECO_BANK)/views/femc_bank_SS.lib

eco-views: $(ECO_BANK)/views/femc_bank.lef $(foreach corner,SS TT FF,$(ECO_BANK)/views/femc_bank_$(corner).lib)

# Cells added, moved, removed and resized against the limit of the slice
eco-count: $(ECO_BANK)/final/final.def
	@mkdir -p $(ECO_BANK)/final/reports
	$(PYTHON) eco/count_changes.py $(ECO_BASE)/final/final.def $(ECO_BANK)/final/final.def --limit $(ECO_LIMIT) \
	    > $(ECO_BANK)/final/reports/changes.rpt; status=$$?; cat $(ECO_BANK)/final/reports/changes.rpt; exit $$status

# The count on a layout over the limit: the target passes only if the count fails
eco-count-case:
	@$(PYTHON) eco/count_changes.py tests/cases/eco_count/base.def tests/cases/eco_count/over_limit.def \
	    --limit $(ECO_LIMIT) > $(BUILD_ROOT)/eco_count_case.txt 2>&1; status=$$?; cat $(BUILD_ROOT)/eco_count_case.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL' $(BUILD_ROOT)/eco_count_case.txt; then \
	    echo "eco-count-case: the count failed as it must"; \
	else echo "eco-count-case: the count did not fail (exit $$status)"; exit 1; fi

# Equivalence of the ECO netlist with the patched RTL, through the new
# synthesis: the hinted check of the ECO netlist against the RTL alone
# (eco-equiv-direct) found no relation between the registers in its budget.
eco_equiv = $(MAKE) --no-print-directory BUILD_ROOT=$(ECO_ROOT) ECO_ROOT=$(ECO_ROOT) femc_bank_RTL="$(ECO_BANK_RTL)"

eco-equiv-femc_bank: $(ECO_SOURCE)/stamp $(ECO_BANK)/final/final.v $(ECO_BANK)/synth/synth.v
	$(eco_equiv) equiv-femc_bank EQUIV_STAGE=synth
	$(eco_equiv) equiv-netlist-femc_bank EQUIV_GOLDEN=$(ECO_BANK)/synth/synth.v

eco-equiv-direct: $(ECO_SOURCE)/stamp $(ECO_BANK)/final/final.v $(ECO_BANK)/synth/synth.v
	$(eco_equiv) equiv-femc_bank

# Scan shift through every chain of the ECO netlist
eco-scan-shift: $(ECO_BANK)/final/chains.txt
	$(MAKE) --no-print-directory scan-shift LEVEL=femc_bank SCAN_ROOT=$(ECO_ROOT) SCAN_BUILD=$(ECO_ROOT)/scan \
	    SCAN_DIR=$(ECO_ROOT)/scan/femc_bank_final

# The stage with its chain list, views, reports and count
eco-stage-femc_bank: $(ECO_BANK)/final/chains.txt eco-views eco-timing eco-count

# Routed picture of the revised slice, from its final DEF (committed)
.PHONY: eco-picture
eco-picture: $(ECO_BANK)/final/final.def
	mkdir -p doc/images
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(ECO_BANK)/final/final.def \
	    IMAGE_PNG=doc/images/femc_bank_replay_final.png IMAGE_RESOLUTION=0.25 $(IMAGE) flow/image.tcl \
	    > $(ECO_BANK)/final/image.log 2>&1
