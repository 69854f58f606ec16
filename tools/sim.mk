# ============================================================================
# sim.mk : testbench builds and runs in Verilator and Poppy
# ============================================================================

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

SIM_BUILD     ?= build/tb
SIM_THREADS   ?= 3
SIM_PERIOD_NS ?= 0.833
SIM_SEED      ?= 1
PYTHON        ?= python3

SIM_TESTS := opcodes sync fetch_add hazards nack ecc credits core_reset \
             fabric_reset replay workload random barrier_hotspot replay_hold

# packages ahead of the modules that import them
SIM_RTL_DIRS := rtl/common rtl/bank rtl/port rtl/top
SIM_RTL := rtl/common/femc_secded_pkg.sv \
           $(filter-out rtl/common/femc_secded_pkg.sv, \
             $(foreach dir,$(SIM_RTL_DIRS),$(wildcard $(dir)/*_pkg.sv))) \
           $(filter-out %_pkg.sv,$(foreach dir,$(SIM_RTL_DIRS),$(wildcard $(dir)/*.sv))) \
           $(wildcard rtl/models/*.sv)

SIM_TB := tb/femc_tb_pkg.sv tb/femc_tb_router.sv tb/femc_tb_dram.sv \
          tb/femc_tb_ahb.sv tb/femc_tb_latency.sv tb/femc_tb_costs.sv \
          tb/femc_tb.sv

SIM_FILELIST := $(SIM_BUILD)/files.f
SIM_BINARY   := $(SIM_BUILD)/verilator/Vfemc_tb

.PHONY: sim sim-build sim-transcript check-model xcheck sim-4state \
        $(addprefix sim-,$(SIM_TESTS))

$(SIM_FILELIST): $(SIM_RTL) $(SIM_TB) tb/femc_tb_tests.svh | $(SIM_BUILD)
	@printf '%s\n' +incdir+tb $(SIM_RTL) $(SIM_TB) > $@

$(SIM_BUILD):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Verilator: two-state build and the runs
# ----------------------------------------------------------------------------

sim-build: $(SIM_BINARY)

$(SIM_BINARY): $(SIM_RTL) $(SIM_TB) tb/femc_tb_tests.svh | $(SIM_BUILD)
	@echo "building the testbench in Verilator: $(SIM_BUILD)/verilator_build.log"
	@verilator --binary --timing -j $(SIM_THREADS) --top-module femc_tb \
	    --output-groups $(SIM_THREADS) --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Itb \
	    --Mdir $(SIM_BUILD)/verilator -o Vfemc_tb $(SIM_RTL) $(SIM_TB) \
	    > $(SIM_BUILD)/verilator_build.log 2>&1 || \
	    { tail -30 $(SIM_BUILD)/verilator_build.log; exit 1; }

# One run: the log ends in BENCH PASS or the run failed.
define sim_run
	@start=$$(date +%s.%N); \
	$(SIM_BINARY) +test=$(1) $(2) +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/$(1).log 2>&1; \
	status=$$?; end=$$(date +%s.%N); \
	seconds=$$(echo "$$end - $$start" | bc); \
	last=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_BUILD)/$(1).log | tail -1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
	   ! grep -q '^BENCH FAIL' $(SIM_BUILD)/$(1).log; then verdict=PASS; else verdict=FAIL; fi; \
	printf '%-13s %s %6.1f s  %s\n' $(1) $$verdict $$seconds "$$(grep -h '^FIGURE' $(SIM_BUILD)/$(1).log | tr '\n' ' ')" \
	    | tee -a $(SIM_BUILD)/summary.txt; \
	[ $$verdict = PASS ]
endef

$(addprefix sim-,$(SIM_TESTS)): sim-%: $(SIM_BINARY)
	$(call sim_run,$*)

# Every run, even after a failure, then one verdict.
sim: $(SIM_BINARY)
	@rm -f $(SIM_BUILD)/summary.txt
	@failed=0; for test in $(SIM_TESTS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-$$test || failed=1; \
	done; \
	awk '{ total += $$3 } END { printf "total %.1f s\n", total }' $(SIM_BUILD)/summary.txt; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Transcripts against the reference model
# ----------------------------------------------------------------------------

sim-transcript: $(SIM_BINARY)
	@failed=0; for test in $(SIM_TESTS); do \
	    $(SIM_BINARY) +test=$$test +transcript +period_ns=$(SIM_PERIOD_NS) \
	        > $(SIM_BUILD)/$$test.transcript.log 2>&1; \
	    $(PYTHON) model/check_transcript.py $(SIM_BUILD)/$$test.transcript.log || failed=1; \
	done; [ $$failed -eq 0 ]

check-model:
	$(PYTHON) -m unittest -v tests/test_model.py

# ----------------------------------------------------------------------------
# Poppy: four-state runs
# ----------------------------------------------------------------------------

SIM_4STATE_TESTS    ?= opcodes
SIM_4STATE_FILELIST ?= $(SIM_FILELIST)

# Outputs that are unknown after reset fail the xcheck run.  The register
# files start unknown, as on silicon.
xcheck: $(SIM_FILELIST)
	@cd $(CURDIR) && poppy sim -f $(SIM_FILELIST) --top femc_tb --seed $(SIM_SEED) \
	    --threads $(SIM_THREADS) +test=xcheck +period_ns=$(SIM_PERIOD_NS) \
	    > $(SIM_BUILD)/xcheck.log 2>&1; \
	status=$$?; last=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_BUILD)/xcheck.log | tail -1); \
	echo "xcheck: $$last (simulator exit $$status)"; \
	[ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]

# SIM_4STATE_FILELIST names another copy of the sources, such as the
# patched copy of a revision, with SIM_BUILD for its logs.
sim-4state: $(SIM_4STATE_FILELIST) | $(SIM_BUILD)
	@failed=0; for test in $(SIM_4STATE_TESTS); do \
	    poppy sim -f $(SIM_4STATE_FILELIST) --top femc_tb --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	        +test=$$test +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/$$test.4state.log 2>&1; \
	    status=$$?; last=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_BUILD)/$$test.4state.log | tail -1); \
	    echo "$$test (four-state): $$last (simulator exit $$status)"; \
	    { [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; } || failed=1; \
	done; [ $$failed -eq 0 ]
