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
