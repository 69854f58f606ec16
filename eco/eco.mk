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
