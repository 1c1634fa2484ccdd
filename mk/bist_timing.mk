# memory BIST reads of both levels, timed from each SRAM's BIST clock pin
BIST_TIMING ?= build/bist_timing
BIST_CORNER ?= slow
BIST_THREADS ?= 4
LAYOUT_caf_slice ?= $(SLICE)
LAYOUT_kluang_caf ?= $(TOP)
BIST_SLICE_VIEWS ?= $(LAYOUT_caf_slice)/views

# a database of an earlier stage, such as 4_clock, is timed on placement parasitics
BIST_STAGE ?= final
BIST_SPEF_caf_slice ?= $(if $(filter final,$(BIST_STAGE)),$(LAYOUT_caf_slice)/final_$(BIST_CORNER).spef,placement)
BIST_SPEF_kluang_caf ?= $(if $(filter final,$(BIST_STAGE)),$(LAYOUT_kluang_caf)/final_$(BIST_CORNER).spef,placement)
BIST_MACROS_caf_slice := $(SLICE_MACROS)
BIST_MACROS_kluang_caf := $(TOP_MACROS)

# CORE_PERIOD in the environment times another speed grade; the script
# fails where the constraints do not take it up
define bist_read_level
LEVEL=$(1) CORNER=$(BIST_CORNER) MODE=bist MACROS="$(BIST_MACROS_$(1))" \
  ODB=$(LAYOUT_$(1))/$(BIST_STAGE).odb SPEF=$(BIST_SPEF_$(1)) SLICE_VIEWS=$(BIST_SLICE_VIEWS) \
  THREADS=$(BIST_THREADS) OUT=$(BIST_TIMING)/$(1) \
  $(PNR) scripts/bist_read_timing.tcl > $(BIST_TIMING)/$(1).log 2>&1 || status=1; \
  grep '^bist_read\|^PASS\|^FAIL' $(BIST_TIMING)/$(1).log; \
  tail -1 $(BIST_TIMING)/$(1).log | grep -q '^bist read timing: passed$$' || { status=1; echo "$(1): failed, see $(BIST_TIMING)/$(1).log"; };
endef

bist-read-timing:
	@mkdir -p $(BIST_TIMING)
	@status=0; $(call bist_read_level,caf_slice) $(call bist_read_level,kluang_caf) \
	cat $(BIST_TIMING)/caf_slice.log $(BIST_TIMING)/kluang_caf.log | awk '/^bist_read worst / { margin = $$6 < $$8 ? $$6 : $$8; \
	  if (line == "" || margin < worst) { worst = margin; line = $$0 } } END { if (line != "") { sub(/^bist_read worst /, "", line); print "bist_read worst of both levels " line } }'; \
	exit $$status

.PHONY: bist-read-timing
