# Release 1.2: the capture abort as a change in metal alone on the Release 1.1
# databases. The frozen sources stay as they are; the patches under eco/ are
# applied to a copy of them in $(ECO_SRC).
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/abort_rtl.patch $(wildcard eco/abort_model.patch) $(wildcard eco/abort_tb.patch)
ECO_COPIED := rtl tb tests

$(ECO_SRC)/sources.sum: FORCE
	$(call content_sum,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),$(ECO_PATCHES))

$(ECO_SRC)/applied: $(ECO_SRC)/sources.sum
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	@touch $@

eco-sources: $(ECO_SRC)/applied

.PHONY: eco-sources
