# ============================================================================
# Makefile   Protocol model checks
# ============================================================================

BUILD   ?= $(abspath $(CURDIR)/../../build/model)
THREADS ?= 4
LIMIT   ?= 300

.PHONY: all clean

all:
	BUILD=$(BUILD) THREADS=$(THREADS) LIMIT=$(LIMIT) ./run_models.sh

clean:
	rm -rf $(BUILD)
