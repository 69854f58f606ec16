# ============================================================================
# scan.mk : scan shift runs on a level's netlist in Poppy
# ============================================================================

BUILD_ROOT  ?= build
PYTHON      ?= python3
SCAN_STAGE  ?= final
SCAN_ROOT   ?= $(BUILD_ROOT)
SCAN_BUILD  ?= build/scan
SCAN_DIR    ?= $(SCAN_BUILD)/$(LEVEL)_$(SCAN_STAGE)
SCAN_SEED   ?= 1
SCAN_RESET  ?= 0
SCAN_FAULT  ?=

.PHONY: scan-shift scan-shift-all scan-shift-faults

# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------
# Netlists run from X with the kit's models, without their zero-delay specify
# blocks. The log ends in SCAN PASS or the run failed.
scan-shift:
	@mkdir -p $(SCAN_DIR) $(SCAN_BUILD)
	$(PYTHON) scripts/scan_shift.py --level $(LEVEL) --stage $(SCAN_STAGE) --build-root $(SCAN_ROOT) \
	    --out $(SCAN_DIR) $(SCAN_FAULT)
	@start=$$(date +%s.%N); \
	poppy sim -f $(SCAN_DIR)/files.f --top scan_shift_tb --seed $(SCAN_SEED) -nospecify --timescale 1ns/1ps \
	    --threads 1 --build-threads 2 +seed=$(SCAN_SEED) +reset_n=$(SCAN_RESET) > $(SCAN_DIR)/sim.log 2>&1; \
	status=$$?; end=$$(date +%s.%N); \
	seconds=$$(echo "$$end - $$start" | bc); \
	last=$$(grep -E '^SCAN (PASS|FAIL)' $(SCAN_DIR)/sim.log | tail -1); \
	if [ $$status -eq 0 ] && [ "$$last" = "SCAN PASS" ]; then verdict=PASS; else verdict=FAIL; fi; \
	grep -E '^(CHAIN|STAGES|MISMATCH|STAGE )' $(SCAN_DIR)/sim.log | grep -v ' PASS$$' | head -20; \
	printf '%-10s %-6s %-5s %7.1f s  simulator exit %s  %s\n' $(LEVEL) $(SCAN_STAGE) $$verdict $$seconds \
	    $$status "$(SCAN_FAULT)" | tee -a $(SCAN_BUILD)/summary.txt; \
	[ $$verdict = PASS ]

scan-shift-all:
	@failed=0; for level in femc_bank femc_port femc; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift LEVEL=$$level || failed=1; \
	done; [ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# The check on bad inputs: every run must fail
# ----------------------------------------------------------------------------
SCAN_FAULTS := swap_si:--swap-si@2@100@2@105 crossed:--swap-si@0@100@1@100 short_list:--drop-stage@5 \
               listed_order:--swap-listed@3@40@41 listed_even:--swap-listed@3@40@42

scan-shift-faults:
	@failed=0; for fault in $(SCAN_FAULTS); do \
	    name=$${fault%%:*}; options=$$(echo $${fault#*:} | tr @ ' '); \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift LEVEL=femc_bank \
	        SCAN_DIR=$(SCAN_BUILD)/fault_$$name SCAN_FAULT="$$options"; then \
	        echo "fault $$name: not detected"; failed=1; \
	    else echo "fault $$name: detected"; fi; \
	done; [ $$failed -eq 0 ]
