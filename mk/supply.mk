# the slice's feed points at the top's TopVia2 crossings, generated from the top's grid
SLICE_SOURCES := signoff/caf_slice.sources.toml
SLICE_FEEDS := build/supply/caf_slice.feeds.tsv
GEN_SOURCES = python3 scripts/gen_slice_sources.py --def $(TOP)/2_floorplan.def --lef $(SLICE)/views/caf_slice.lef --cell caf_slice

slice-sources:
	@mkdir -p build/supply
	$(GEN_SOURCES) --toml $(SLICE_SOURCES) --vias $(SLICE_FEEDS)

$(SLICE_FEEDS): FORCE
	@mkdir -p build/supply
	@$(GEN_SOURCES) --toml build/supply/caf_slice.sources.toml --vias $(SLICE_FEEDS)

# the slice's current density check judges the TopVia2 arrays at the feed points
FEEDS_caf_slice := $(SLICE_FEEDS)
own-em-caf_slice: $(SLICE_FEEDS)

# a fresh copy must equal the committed file
check-slice-sources: $(SLICE_FEEDS)
	$(call run_check,if diff -u $(SLICE_SOURCES) build/supply/caf_slice.sources.toml; then \
	  echo "PASS $(SLICE_SOURCES) equals a fresh copy"; else echo "FAIL $(SLICE_SOURCES) differs from a fresh copy (make slice-sources)"; exit 1; fi)

OWN_CHECKS += check-slice-sources

.PHONY: slice-sources check-slice-sources
