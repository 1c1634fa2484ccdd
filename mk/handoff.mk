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

# supply netlists against the GDS in the kit's LVS deck
LVS_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/lvs/sg13g2.lvs
LVS_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_LVS ?= $(HANDOFF)/lvs
HANDOFF_LVS_LEVELS ?= $(HANDOFF_LEVELS)
STDCELL_CDL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl
LVS_MACROS_caf_slice := $(SLICE_MACROS)
LVS_MACROS_kluang_caf := $(TOP_MACROS)
LVS_VERILOG_caf_slice := $(HANDOFF)/caf_slice/caf_slice_pg.v
LVS_VERILOG_kluang_caf := $(HANDOFF)/kluang_caf/kluang_caf_pg.v $(HANDOFF)/caf_slice/caf_slice_pg.v
LVS_LIBRARIES = $(STDCELL_CDL) $(LVS_MACROS_$(1):%=$(SRAM_KIT)/cdl/%.cdl)

# The kit's SRAM macros do not match their own CDL at the transistor level
# (RSC_IHPSG13_CDLYX1_DUMMY and RSC_IHPSG13_WLDRVX8), and the comparison then
# stops below the design, so the macros are black boxes compared at their
# named pins unless LVS_SRAM=devices.
LVS_SRAM ?= pins

# The deck's netlist purge slows sharply with the number of instances of
# cells that hold no device, so the fill and via cells are dissolved into
# their parents in a copy of the GDS.
LVS_FLATTEN := sg13g2_fill_* VIA_*
LVS_MATCH := INFO : Congratulations! Netlists match.
LVS_MISMATCH := ERROR : Netlists don't match

# arguments: level, netlist, run folder and the deck line that the run must
# report. The deck exits 0 whatever the comparison gives, and it takes
# relative paths from its own folder.
define handoff_lvs_run
	@case "$(LVS_SRAM)" in pins|devices) ;; *) echo "LVS_SRAM must be pins or devices"; exit 1;; esac
	rm -rf $(3) && mkdir -p $(3)
	$(LVS_PYTHON) scripts/handoff/lvs_layout.py --input $(HANDOFF)/$(1)/$(1).gds --output $(3)/$(1).gds --top $(1) $(LVS_FLATTEN:%=--flatten '%')
	@{ if [ "$(LVS_SRAM)" = pins ]; then for macro in $(LVS_MACROS_$(1)); do \
	  printf 'blank_circuit("%s")\nblank_circuit("%s")\n' $$macro $$(echo $$macro | tr a-z A-Z); done; fi; \
	  printf '# %%include %s\n' $(LVS_DECK); } > $(3)/deck.lvs
	/usr/bin/time -v -o $(3)/time.log klayout -b -r $(3)/deck.lvs -rd run_mode=deep -rd topcell=$(1) \
	  -rd input=$(abspath $(3)/$(1).gds) -rd schematic=$(abspath $(2)) -rd report=$(abspath $(3)/$(1).lvsdb) \
	  -rd log=$(abspath $(3)/$(1).log) -rd target_netlist=$(abspath $(3)/$(1)_extracted.cir) > $(3)/run.log 2>&1 || { tail -20 $(3)/run.log; exit 1; }
	@test -f $(3)/$(1).log || { echo "$(1): the deck wrote no $(3)/$(1).log"; exit 1; }
	@grep -h 'Elapsed (wall clock)\|Maximum resident' $(3)/time.log
	@$(LVS_PYTHON) scripts/handoff/lvs_summary.py --lvsdb $(3)/$(1).lvsdb --top $(1) > $(3)/summary.log || { cat $(3)/summary.log; exit 1; }
	@cat $(3)/summary.log
	@if grep -q "$(4)" $(3)/$(1).log; then grep -h "$(4)" $(3)/$(1).log; else grep -h 'Netlists' $(3)/$(1).log; \
	  echo "$(1): the deck did not report \"$(4)\""; exit 1; fi
endef

# The views are not prerequisites, because their own rules would rebuild them
# from the flow's build folder. The netlist is written afresh on every run.
handoff-lvs-%: FORCE
	@for file in $(HANDOFF)/$*/$*.gds $(LVS_VERILOG_$*); do test -f $$file || { echo "handoff-lvs: no $$file (make handoff)"; exit 1; }; done
	@mkdir -p $(HANDOFF_LVS)
	python3 scripts/handoff/spice_netlist.py --top $* $(LVS_VERILOG_$*:%=--verilog %) $(patsubst %,--library %,$(call LVS_LIBRARIES,$*)) --output $(HANDOFF_LVS)/$*.cdl
	$(call handoff_lvs_run,$*,$(HANDOFF_LVS)/$*.cdl,$(HANDOFF_LVS)/$*,$(LVS_MATCH))

handoff-lvs: $(HANDOFF_LVS_LEVELS:%=handoff-lvs-%)

# a slice view with an inverter's input and output swapped, and one with a
# gate taken out, must each be reported as a mismatch
LVS_BAD := $(HANDOFF_LVS)/bad

handoff-lvs-check: handoff-lvs-caf_slice FORCE
	@for file in $(HANDOFF)/caf_slice/caf_slice.gds $(LVS_VERILOG_caf_slice); do test -f $$file || { echo "handoff-lvs-check: no $$file (make handoff)"; exit 1; }; done
	@mkdir -p $(LVS_BAD)
	python3 scripts/handoff/bad_view.py --netlist $(LVS_VERILOG_caf_slice) --output $(LVS_BAD)/swapped_pg.v --cell sg13g2_inv_1 --swap A Y
	python3 scripts/handoff/bad_view.py --netlist $(LVS_VERILOG_caf_slice) --output $(LVS_BAD)/removed_pg.v --cell sg13g2_nand2_1 --remove
	for view in swapped removed; do python3 scripts/handoff/spice_netlist.py --top caf_slice --verilog $(LVS_BAD)/$${view}_pg.v \
	  $(patsubst %,--library %,$(call LVS_LIBRARIES,caf_slice)) --output $(LVS_BAD)/$$view.cdl || exit 1; done
	$(call handoff_lvs_run,caf_slice,$(LVS_BAD)/swapped.cdl,$(LVS_BAD)/swapped,$(LVS_MISMATCH))
	$(call handoff_lvs_run,caf_slice,$(LVS_BAD)/removed.cdl,$(LVS_BAD)/removed,$(LVS_MISMATCH))
	@echo "handoff-lvs-check: both bad views reported as mismatches"

.PHONY: handoff-lvs handoff-lvs-check
