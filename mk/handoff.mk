# views of both levels for chip integration, written afresh from the final
# databases each time and not through the flow's targets, which would rebuild
# the layout; the layouts are the final ones unless their folders are given
HANDOFF ?= build/handoff
HANDOFF_LAYOUT_caf_slice ?= $(SLICE)
HANDOFF_LAYOUT_kluang_caf ?= $(TOP)
HANDOFF_SLICE_VIEWS = $(HANDOFF_LAYOUT_caf_slice)/views
HANDOFF_LEVELS := caf_slice kluang_caf
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift bist
HANDOFF_JOBS ?= 4
HANDOFF_INPUTS := final.odb final.def final.spef final.gds
STA := sta -no_init -exit

MACROS_HANDOFF_caf_slice := $(SLICE_MACROS)
MACROS_HANDOFF_kluang_caf := $(TOP_MACROS)
SUPPLY_LAYER_caf_slice := TopMetal1
SUPPLY_LAYER_kluang_caf := TopMetal2
HANDOFF_SCRIPTS = flow/handoff/$(1).tcl $(FLOW_LIB) flow/$(2)/setup.tcl

# the sessions of one level; the top reads the slice views that it was closed to
define handoff_level
$(HANDOFF)/$(1)/$(1)_%.lib: $(call HANDOFF_SCRIPTS,views,$(1)) $(wildcard constraints/$(1)/*.sdc)
	@mkdir -p $$(@D)
	LEVEL=$(1) BUILD_DIR=$(HANDOFF_LAYOUT_$(1)) THREADS=$(THREADS) CORNER=$$* SDC=constraints/$(1)/func.sdc SDC_VIEWS=1 SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) OUT=$$(@D) \
	$(PNR) flow/handoff/views.tcl > $$(@D)/views_$$*.log 2>&1 || (tail -20 $$(@D)/views_$$*.log; exit 1)

$(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_pg.v $(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/$(1)_%.spef) &: $(call HANDOFF_SCRIPTS,layout,$(1))
	@mkdir -p $$(@D)
	LEVEL=$(1) BUILD_DIR=$(HANDOFF_LAYOUT_$(1)) THREADS=$(THREADS) CORNER=slow SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) OUT=$$(@D) \
	$(PNR) flow/handoff/layout.tcl > $$(@D)/layout.log 2>&1 || (tail -20 $$(@D)/layout.log; exit 1)

$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_slow.spef flow/handoff/modes.tcl flow/handoff/read_back.tcl flow/lib/kit.tcl $(wildcard constraints/$(1)/*.sdc)
	SIGNOFF_MODE=$$* LEVEL=$(1) MACROS="$(MACROS_HANDOFF_$(1))" NETLIST=$(HANDOFF)/$(1)/$(1).v SPEF=$(HANDOFF)/$(1)/$(1)_slow.spef \
	SDC=constraints/$(1)/$$*.sdc SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) OUT=$$(@D) $(STA) flow/handoff/modes.tcl > $$(@D)/sdc_$$*.log 2>&1 || (tail -20 $$(@D)/sdc_$$*.log; exit 1)
	LEVEL=$(1) MACROS="$(MACROS_HANDOFF_$(1))" NETLIST=$(HANDOFF)/$(1)/$(1).v WRITTEN=$$@ SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) \
	$(STA) flow/handoff/read_back.tcl > $$(@D)/sdc_$$*_read_back.log 2>&1 || (tail -20 $$(@D)/sdc_$$*_read_back.log; exit 1)
	@if grep -q 'Warning\|Error' $$(@D)/sdc_$$*.log $$(@D)/sdc_$$*_read_back.log; then grep 'Warning\|Error' $$(@D)/sdc_$$*.log $$(@D)/sdc_$$*_read_back.log | head; \
	  echo "$$@: the constraints do not read cleanly"; rm -f $$@; exit 1; fi
	@grep '^read back' $$(@D)/sdc_$$*_read_back.log

$(HANDOFF)/$(1)/$(1).gds:
	@mkdir -p $$(@D)
	cp $(HANDOFF_LAYOUT_$(1))/final.gds $$@

HANDOFF_VIEWS += $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_pg.v \
  $(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/$(1)_%.lib) $(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/$(1)_%.spef) $(HANDOFF_MODES:%=$(HANDOFF)/$(1)/$(1)_%.sdc)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

handoff-views: $(HANDOFF_VIEWS)

# the views of each level must agree with each other and with the final DEF
handoff-check: FORCE
	@mkdir -p $(HANDOFF); status=0; for level in $(HANDOFF_LEVELS); do \
	  supply=$(SUPPLY_LAYER_caf_slice); layout=$(HANDOFF_LAYOUT_caf_slice); \
	  if [ $$level = kluang_caf ]; then supply=$(SUPPLY_LAYER_kluang_caf); layout=$(HANDOFF_LAYOUT_kluang_caf); fi; \
	  python3 scripts/handoff/agree.py --level $$level --dir $(HANDOFF)/$$level --def $$layout/final.def \
	    --map $(PLATFORM)/sg13g2.map --supply-layer $$supply || status=1; \
	done > $(HANDOFF)/agree.log 2>&1; cat $(HANDOFF)/agree.log; \
	if [ $$status -ne 0 ] || grep -q '^FAIL' $(HANDOFF)/agree.log || ! grep -q '^PASS' $(HANDOFF)/agree.log; then echo "handoff-check: failed, see $(HANDOFF)/agree.log"; exit 1; fi

handoff: FORCE
	@for layout in $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_LAYOUT_$(level))); do for file in $(HANDOFF_INPUTS); do test -f $$layout/$$file || \
	  { echo "handoff: no $$layout/$$file, so the layouts must be built first (make top)"; exit 1; }; done; done
	@test -f $(HANDOFF_SLICE_VIEWS)/caf_slice_slow.lib || { echo "handoff: no slice views in $(HANDOFF_SLICE_VIEWS)"; exit 1; }
	rm -rf $(HANDOFF)
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views
	$(MAKE) --no-print-directory handoff-check
	@du -sh $(HANDOFF_LEVELS:%=$(HANDOFF)/%)

.PHONY: handoff handoff-views handoff-check

# the top's timing model in a wrapper with the specification's port budgets,
# against the port slacks of the top's last whole sign-off run
SIGNOFF_RUN_kluang_caf ?= build/signoff/kluang_caf
WRAPPER := $(HANDOFF)/wrapper

handoff-wrapper: $(HANDOFF_CORNERS:%=$(HANDOFF)/kluang_caf/kluang_caf_%.lib)
	@mkdir -p $(WRAPPER)
	@for corner in slow fast; do for clocks in ideal propagated; do \
	  CORNER=$$corner CLOCKS=$$clocks VIEWS=$(HANDOFF)/kluang_caf $(STA) scripts/handoff/wrapper.tcl > $(WRAPPER)/$${corner}_$$clocks.log 2>&1 || \
	    { tail -20 $(WRAPPER)/$${corner}_$$clocks.log; exit 1; }; \
	  if grep -q 'Warning\|Error' $(WRAPPER)/$${corner}_$$clocks.log; then grep 'Warning\|Error' $(WRAPPER)/$${corner}_$$clocks.log | head; exit 1; fi; \
	  grep '^port' $(WRAPPER)/$${corner}_$$clocks.log > $(WRAPPER)/$${corner}_$$clocks.tsv; \
	done; done
	python3 scripts/handoff/port_slacks.py --wrapper $(WRAPPER) --signoff $(SIGNOFF_RUN_kluang_caf)/timing/func > $(WRAPPER)/port_slacks.tsv
	@column -t -s '	' $(WRAPPER)/port_slacks.tsv

.PHONY: handoff-wrapper

# checksums of every view, committed as the record of a release's views
HANDOFF_SUMS ?= doc/handoff.sha256
HANDOFF_FILES = $(patsubst $(HANDOFF)/%,%,$(HANDOFF_VIEWS))

handoff-sums: FORCE
	@for file in $(HANDOFF_FILES); do test -f $(HANDOFF)/$$file || { echo "handoff-sums: no $(HANDOFF)/$$file (make handoff)"; exit 1; }; done
	(cd $(HANDOFF) && sha256sum $(HANDOFF_FILES)) > $(HANDOFF_SUMS)
	@cd $(HANDOFF) && for file in $(HANDOFF_FILES); do \
	  printf '%-12s %-24s %12s  %s\n' $${file%%/*} $${file#*/} $$(stat -c %s $$file | sed ':a;s/\B[0-9]\{3\}\>/,&/;ta') $$(sha256sum $$file | cut -c1-16); done

.PHONY: handoff-sums
