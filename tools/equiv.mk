# ============================================================================
# equiv.mk : eqcheck of each level's netlist against the RTL
# ============================================================================

EQUIV_STAGE   ?= final
EQUIV_THREADS ?= 3
EQUIV_ROOT    ?= $(BUILD_ROOT)/equiv
EQUIV_SWAP    ?=
EQUIV_GOLDEN  ?=

EQUIV_REF      = gatesyn ref
EQUIV_CHECK    = eqcheck
EQUIV_TOOLS    = $(CURDIR)/tools/equiv

# ----------------------------------------------------------------------------
# Per level
# ----------------------------------------------------------------------------
femc_bank_EQUIV_CLOCKS = clk
femc_port_EQUIV_CLOCKS = clk
femc_EQUIV_CLOCKS      = core_clk fabric_clk

# The wait table reads past its 119 entries, and the port unit's response
# buffers past their 24, where the RTL gives x and synthesis any value, so an
# x of the RTL may stand for any value there.
femc_bank_EQUIV_X      = dont_care
femc_port_EQUIV_X      = dont_care
femc_EQUIV_X           = free

# Wall-clock budgets (s), several times the measured run
femc_bank_EQUIV_WALL   = 600
femc_port_EQUIV_WALL   = 300
femc_EQUIV_WALL        = 300

# Only the reference's cells matter here: the clock gate and the macros.
EQUIV_REF_LIBS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                 $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                 $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

.PHONY: equiv-all

# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------
# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real folder with synth/, ref/ and net/ below it.
define equiv_rules

equiv-dir-$(1):
	@mkdir -p $(EQUIV_ROOT)/$(1)/$(EQUIV_STAGE)$(if $(EQUIV_SWAP),-swap)

equiv-$(1): work = $$(realpath $(EQUIV_ROOT)/$(1)/$(EQUIV_STAGE)$(if $(EQUIV_SWAP),-swap))
equiv-$(1): equiv-dir-$(1)
	@test -d "$$(work)" || { echo "equiv-$(1): no folder $(EQUIV_ROOT)/$(1)"; exit 1; }
	@test -f $(BUILD_ROOT)/$(1)/$(EQUIV_STAGE)/$(EQUIV_STAGE).v \
	    || { echo "equiv-$(1): $(BUILD_ROOT)/$(1)/$(EQUIV_STAGE)/$(EQUIV_STAGE).v is missing"; exit 1; }
	rm -rf $$(work)/synth $$(work)/ref $$(work)/net $$(work)/out $$(work)/job.yaml
	mkdir -p $$(work)/synth $$(work)/ref $$(work)/net $$(work)/out

# Synthesis again, for its stages and hints
	cd $(CURDIR) && SYNTH_TOP=$(1) SYNTH_OUT=$$(work)/synth SYNTH_SDC=constraints/$(1).sdc \
	    SYNTH_FILES="$$($(1)_RTL)" SYNTH_THREADS=$(EQUIV_THREADS) SYNTH_KEEP="$$($(1)_KEEP)" \
	    SYNTH_PARAMS="$$($(1)_PARAMS)" SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    SYNTH_STAGES=$$(work)/synth/stages $$(SYNTH) > $$(work)/synth/synth.log 2>&1 \
	    || { tail -20 $$(work)/synth/synth.log; exit 1; }
	@cmp -s $$(work)/synth/synth.v $(BUILD_ROOT)/$(1)/synth/synth.v \
	    || echo "equiv-$(1): note: the flow's synth.v differs from this synthesis, so the hints may not fit"

# Reference without the scan outputs
	$(EQUIV_REF) --top $(1) $$(addprefix --lib ,$(EQUIV_REF_LIBS)) $$(addprefix --blackbox ,$$($(1)_BLACKBOXES)) \
	    --ignore-assertions --remove-port scan_out --threads $(EQUIV_THREADS) \
	    -o $$(work)/ref/ref.v --findings $$(work)/ref/findings.txt $$($(1)_RTL) > $$(work)/ref/ref.log 2>&1 \
	    || { tail -20 $$(work)/ref/ref.log; exit 1; }

# Netlist copy without the scan outputs
	$(PYTHON) $(EQUIV_TOOLS)/netlist_copy.py $(BUILD_ROOT)/$(1)/$(EQUIV_STAGE)/$(EQUIV_STAGE).v $(1) \
	    $$(work)/net/net.v --remove-port scan_out $(if $(EQUIV_SWAP),--swap $(EQUIV_SWAP))

# Job and proof
	cd $$(work) && $(PYTHON) $(EQUIV_TOOLS)/write_job.py --template $(EQUIV_TOOLS)/job.yaml.in \
	    --top $(1) --reference ref/ref.v --netlist net/net.v --hints synth/stages \
	    --platform $(PLATFORM_DIR) --clocks "$($(1)_EQUIV_CLOCKS)" --golden-x $($(1)_EQUIV_X) \
	    --threads $(EQUIV_THREADS) --wall $($(1)_EQUIV_WALL) --out out job.yaml
	@cd $$(work) && start=$$$$(date +%s); \
	    timeout -k 30 $$$$(( $($(1)_EQUIV_WALL) + 300 )) $(EQUIV_CHECK) --config job.yaml > out/eqcheck.txt 2>&1; \
	    status=$$$$?; seconds=$$$$(( $$$$(date +%s) - start )); \
	    grep -h 'Verdict:' out/eqcheck.txt | sed 's/^.*Verdict: //' | cut -c1-300; \
	    echo "equiv-$(1) $(EQUIV_STAGE): exit $$$$status in $$$$seconds s (log $$(work)/out/eqcheck.txt)"; \
	    test $$$$status -eq 0
.PHONY: equiv-$(1) equiv-dir-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))

# ----------------------------------------------------------------------------
# One level's netlist against another netlist
# ----------------------------------------------------------------------------
# A layout ECO keeps the names of the routed netlist, which the hints of a
# new synthesis do not share, so the hinted check finds no relation between
# the registers. The ECO's netlist is then compared with the new synthesis
# (EQUIV_GOLDEN), and equiv-LEVEL EQUIV_STAGE=synth compares that with the
# RTL. Both claims are of mode replace, so together they make the same claim.
define equiv_netlist_rules

equiv-netlist-$(1): work = $$(realpath $(EQUIV_ROOT)/$(1))/netlist-$(EQUIV_STAGE)$(if $(EQUIV_SWAP),-swap)
equiv-netlist-$(1): equiv-dir-$(1)
	@test "$$(dir $$(work))" != "/" || { echo "equiv-netlist-$(1): no folder $(EQUIV_ROOT)/$(1)"; exit 1; }
	@test -n "$(EQUIV_GOLDEN)" || { echo "equiv-netlist-$(1): EQUIV_GOLDEN names no netlist"; exit 1; }
	@test -f "$(EQUIV_GOLDEN)" || { echo "equiv-netlist-$(1): $(EQUIV_GOLDEN) is missing"; exit 1; }
	@test -f $(BUILD_ROOT)/$(1)/$(EQUIV_STAGE)/$(EQUIV_STAGE).v \
	    || { echo "equiv-netlist-$(1): $(BUILD_ROOT)/$(1)/$(EQUIV_STAGE)/$(EQUIV_STAGE).v is missing"; exit 1; }
	rm -rf $$(work)
	mkdir -p $$(work)/golden $$(work)/net $$(work)/out
	$(PYTHON) $(EQUIV_TOOLS)/netlist_copy.py $(EQUIV_GOLDEN) $(1) $$(work)/golden/golden.v --remove-port scan_out
	$(PYTHON) $(EQUIV_TOOLS)/netlist_copy.py $(BUILD_ROOT)/$(1)/$(EQUIV_STAGE)/$(EQUIV_STAGE).v $(1) \
	    $$(work)/net/net.v --remove-port scan_out $(if $(EQUIV_SWAP),--swap $(EQUIV_SWAP))
	cd $$(work) && $(PYTHON) $(EQUIV_TOOLS)/write_job.py --template $(EQUIV_TOOLS)/netlist_job.yaml.in \
	    --top $(1) --reference golden/golden.v --netlist net/net.v --hints none \
	    --platform $(PLATFORM_DIR) --clocks "$($(1)_EQUIV_CLOCKS)" \
	    --threads $(EQUIV_THREADS) --wall $($(1)_EQUIV_WALL) --out out job.yaml
	@cd $$(work) && start=$$$$(date +%s); \
	    timeout -k 30 $$$$(( $($(1)_EQUIV_WALL) + 300 )) $(EQUIV_CHECK) --config job.yaml > out/eqcheck.txt 2>&1; \
	    status=$$$$?; seconds=$$$$(( $$$$(date +%s) - start )); \
	    grep -h 'Verdict:' out/eqcheck.txt | sed 's/^.*Verdict: //' | cut -c1-300; \
	    echo "equiv-netlist-$(1) $(EQUIV_STAGE): exit $$$$status in $$$$seconds s (log $$(work)/out/eqcheck.txt)"; \
	    test $$$$status -eq 0
.PHONY: equiv-netlist-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_netlist_rules,$(level))))

# One level at a time, to stay within the thread budget
.NOTPARALLEL: equiv-all
equiv-all: $(foreach level,$(LEVELS),equiv-$(level))
