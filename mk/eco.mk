# Release 1.2: the capture abort as a change in metal alone on the Release 1.1
# databases. The frozen sources stay as they are; the patches under eco/ are
# applied to a copy of them in $(ECO_SRC).
PYTHON_EXE ?= python3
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

# the Release 1.1 databases, rebuilt from the unchanged sources and held to
# the released final DEF of each level before any change is made on them
ECO_SLICE := $(ECO_DIR)/caf_slice
ECO_TOP := $(ECO_DIR)/kluang_caf

$(ECO_DIR)/base_slice.ok: $(SLICE)/final.def eco/base.sha256
	@mkdir -p $(@D)
	grep ' $(SLICE)/final.def$$' eco/base.sha256 | sha256sum -c -
	@touch $@

$(ECO_DIR)/base_top.ok: $(TOP)/final.def eco/base.sha256
	@mkdir -p $(@D)
	grep ' $(TOP)/final.def$$' eco/base.sha256 | sha256sum -c -
	@touch $@

eco-base: $(ECO_DIR)/base_slice.ok $(ECO_DIR)/base_top.ok

# synthesis of the patched copy: the reference of the equivalence proofs and
# the sign-off's netlist after the functional change; the layout keeps the
# Release 1.1 cells
ECO_SLICE_RTL := $(addprefix $(ECO_SRC)/,$(filter rtl/%,$(SLICE_RTL)))
ECO_TOP_RTL := $(addprefix $(ECO_SRC)/,$(filter rtl/%,$(TOP_RTL)))

$(ECO_SLICE)/1_synth.v: $(ECO_SRC)/applied $(SYNTH_SCRIPT) $(SLICE_SDC)
	@mkdir -p $(@D)
	SYNTH_OUT=$(@D) SYNTH_TOP=caf_slice SYNTH_FILES="$(ECO_SLICE_RTL)" SYNTH_SDC=$(SLICE_SDC) \
	SYNTH_BLOCK_LIBS= SYNTH_BLACKBOXES= $(SYNTH) $(SYNTH_SCRIPT) > $(@D)/1_synth.log 2>&1 || (tail -20 $(@D)/1_synth.log; exit 1)

$(ECO_TOP)/1_synth.v: $(ECO_SRC)/applied $(SYNTH_SCRIPT) $(TOP_SDC) $(SLICE)/views/caf_slice_slow.lib
	@mkdir -p $(@D)
	SYNTH_OUT=$(@D) SYNTH_TOP=kluang_caf SYNTH_FILES="$(ECO_TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
	SYNTH_BLOCK_LIBS=$(SLICE)/views/caf_slice_slow.lib SYNTH_BLACKBOXES=caf_slice $(SYNTH) $(SYNTH_SCRIPT) > $(@D)/1_synth.log 2>&1 || (tail -20 $(@D)/1_synth.log; exit 1)

eco-synth: $(ECO_SLICE)/1_synth.v $(ECO_TOP)/1_synth.v

.PHONY: eco-sources eco-base eco-synth

# the change in metal alone on each level's released database
ECO_ENV = THREADS=$(THREADS) CORNER="$(FLOW_CORNERS)" ECO_LAYERS=Metal2-Metal3 NET_LAYERS_HOOK=tools/net_layers.tcl

$(ECO_SLICE)/eco.sum: FORCE $(ECO_DIR)/base_slice.ok
	$(call content_sum,$(SLICE)/final.def flow/eco/eco.tcl flow/eco/caf_slice.tcl tools/tools.mk tools/net_layers.tcl)

$(ECO_SLICE)/final.odb: $(ECO_SLICE)/eco.sum
	$(ECO_ENV) BUILD_DIR=$(SLICE) FLOW_DIR=flow/caf_slice ECO_OUT=$(@D) ECO_EDITS=flow/eco/caf_slice.tcl SDC=$(SLICE_SDC) \
	$(PNR) flow/eco/eco.tcl > $(@D)/eco.log 2>&1 || (tail -20 $(@D)/eco.log; exit 1)
	@grep '^eco: [0-9]\|^timing eco' $(@D)/eco.log

$(ECO_SLICE)/final.def $(ECO_SLICE)/final.v $(ECO_SLICE)/final.spef: $(ECO_SLICE)/final.odb
	@test -f $@

eco-slice-route: $(ECO_SLICE)/final.odb

.PHONY: eco-slice-route

$(ECO_SLICE)/final.gds: $(ECO_SLICE)/final.def flow/lib/gds.py
	$(GDS_MERGE) -rd def_file=$< -rd out=$@ -rd top=caf_slice \
	  -rd lefs="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(SLICE_MACROS:%=$(SRAM_KIT)/lef/%.lef)" \
	  -rd gds="$(PLATFORM)/gds/sg13g2_stdcell.gds $(SLICE_MACROS:%=$(SRAM_KIT)/gds/%.gds)" > $(@D)/final_gds.log 2>&1 || (tail -20 $(@D)/final_gds.log; exit 1)

# the changed slice's views for the top, one corner a session
$(ECO_SLICE)/views/caf_slice_%.lib: $(ECO_SLICE)/final.odb flow/caf_slice/views.tcl $(FLOW_LIB)
	@mkdir -p $(@D)
	BUILD_DIR=$(ECO_SLICE) THREADS=$(THREADS) CORNER=$* SDC=$(SLICE_SDC) SDC_VIEWS=1 $(PNR) flow/caf_slice/views.tcl > $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; exit 1)
	@grep '^clock views' $(@D)/$*.log

$(ECO_SLICE)/views/caf_slice.lef: $(ECO_SLICE)/views/caf_slice_slow.lib
	@test -f $@

eco-slice-views: $(ECO_SLICE)/views/caf_slice.lef $(ECO_SLICE)/views/caf_slice_slow.lib $(ECO_SLICE)/views/caf_slice_fast.lib $(ECO_SLICE)/views/caf_slice_typ.lib
eco-slice: $(ECO_SLICE)/final.gds $(ECO_SLICE)/final.v eco-slice-views

.PHONY: eco-slice eco-slice-views

# the top, with the changed slice's views
$(ECO_TOP)/eco.sum: FORCE $(ECO_DIR)/base_top.ok $(ECO_SLICE)/views/caf_slice.lef
	$(call content_sum,$(TOP)/final.def $(ECO_SLICE)/views/caf_slice.lef $(ECO_SLICE)/views/caf_slice_slow.lib flow/eco/eco.tcl flow/eco/kluang_caf.tcl tools/tools.mk tools/net_layers.tcl)

$(ECO_TOP)/final.odb: $(ECO_TOP)/eco.sum
	$(ECO_ENV) BUILD_DIR=$(TOP) SLICE_VIEWS=$(ECO_SLICE)/views FLOW_DIR=flow/kluang_caf ECO_OUT=$(@D) ECO_EDITS=flow/eco/kluang_caf.tcl SDC=$(TOP_SDC) \
	$(PNR) flow/eco/eco.tcl > $(@D)/eco.log 2>&1 || (tail -20 $(@D)/eco.log; exit 1)
	@grep '^eco: [0-9]\|^timing eco' $(@D)/eco.log

$(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spef: $(ECO_TOP)/final.odb
	@test -f $@

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_SLICE)/final.gds flow/lib/gds.py
	$(GDS_MERGE) -rd def_file=$< -rd out=$@ -rd top=kluang_caf \
	  -rd lefs="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(TOP_MACROS:%=$(SRAM_KIT)/lef/%.lef) $(ECO_SLICE)/views/caf_slice.lef" \
	  -rd gds="$(PLATFORM)/gds/sg13g2_stdcell.gds $(TOP_MACROS:%=$(SRAM_KIT)/gds/%.gds) $(ECO_SLICE)/final.gds" > $(@D)/final_gds.log 2>&1 || (tail -20 $(@D)/final_gds.log; exit 1)

# the top's reference for the sign-off's netlist comparison: its Release 1.1
# synthesized netlist with the same edits, new cells standing for the spares.
# The patched RTL's own synthesis maps the mixer's multipliers anew, and the
# comparison leaves 19 of their product registers undecided against it.
$(ECO_TOP)/1_synth_patched.v: $(TOP)/1_synth.v $(ECO_SLICE)/views/caf_slice.lef flow/eco/eco.tcl flow/eco/kluang_caf.tcl doc/spares/kluang_caf.csv
	@mkdir -p $(@D)
	ECO_REFERENCE=1 ECO_SPARES=doc/spares/kluang_caf.csv THREADS=$(THREADS) CORNER=slow BUILD_DIR=$(TOP) SLICE_VIEWS=$(ECO_SLICE)/views \
	FLOW_DIR=flow/kluang_caf ECO_OUT=$(@D) ECO_EDITS=flow/eco/kluang_caf.tcl SDC=$(TOP_SDC) \
	$(PNR) flow/eco/eco.tcl > $(@D)/reference.log 2>&1 || (tail -20 $(@D)/reference.log; exit 1)
	@grep '^eco: [0-9]' $(@D)/reference.log

eco-top-route: $(ECO_TOP)/final.odb
eco-top: eco-slice $(ECO_TOP)/final.gds $(ECO_TOP)/final.v $(ECO_TOP)/1_synth_patched.v

.PHONY: eco-top eco-top-route

# each changed final netlist proved equal to the patched RTL, as the flow's
# final equivalence does for Release 1.1
$(ECO_SLICE)/final.equivalence.v: $(ECO_SLICE)/final.v scripts/equivalence_final.tcl
	NETLIST=$< NETLIST_TOP=caf_slice MACROS="$(SLICE_MACROS)" $(PNR) scripts/equivalence_final.tcl > $(ECO_SLICE)/equivalence_final.log 2>&1 || (tail -20 $(ECO_SLICE)/equivalence_final.log; exit 1)

eco-slice-equivalence: $(ECO_SLICE)/final.equivalence.v $(ECO_SLICE)/1_synth.v
	EQ_WORK=equivalence_final $(EQUIVALENCE_RUN) $(ECO_SLICE) caf_slice $< $(ECO_SLICE)/1_synth_stages clk_core -- $(ECO_SLICE_RTL)

$(ECO_TOP)/final.equivalence.v: $(ECO_TOP)/final.v scripts/equivalence_final.tcl $(ECO_SLICE)/views/caf_slice.lef
	NETLIST=$< NETLIST_TOP=kluang_caf MACROS="$(TOP_MACROS)" SLICE_LEF=$(ECO_SLICE)/views/caf_slice.lef $(PNR) scripts/equivalence_final.tcl > $(ECO_TOP)/equivalence_final.log 2>&1 || (tail -20 $(ECO_TOP)/equivalence_final.log; exit 1)

eco-top-equivalence: $(ECO_TOP)/final.equivalence.v $(ECO_TOP)/1_synth.v
	EQ_WORK=equivalence_final EQ_BLACKBOXES=caf_slice $(EQUIVALENCE_RUN) $(ECO_TOP) kluang_caf $< $(ECO_TOP)/1_synth_stages "clk_core clk_fab clk_adc tck" -- $(ECO_TOP_RTL)

.PHONY: eco-slice-equivalence eco-top-equivalence

# the proof must also be seen to fail: the slice's change with one connection
# wrong (the address decode takes cfg_addr_q[2] for cfg_addr_q[0]), routed and
# proved as the real one; only a found difference passes
ECO_WRONG := $(ECO_DIR)/wrong_connection
eco-check-equivalence: $(ECO_DIR)/base_slice.ok $(ECO_SLICE)/1_synth.v
	@mkdir -p $(ECO_WRONG)
	sed -e 's/^eco_connect $$low_ones B {cfg_addr_q\[0\]}$$/eco_connect $$low_ones B {cfg_addr_q[2]}/' flow/eco/caf_slice.tcl > $(ECO_WRONG)/caf_slice.tcl
	@! cmp -s flow/eco/caf_slice.tcl $(ECO_WRONG)/caf_slice.tcl || { echo "eco-check-equivalence: the edit list was not changed"; exit 1; }
	$(ECO_ENV) BUILD_DIR=$(SLICE) FLOW_DIR=flow/caf_slice ECO_OUT=$(ECO_WRONG) ECO_EDITS=$(ECO_WRONG)/caf_slice.tcl SDC=$(SLICE_SDC) \
	$(PNR) flow/eco/eco.tcl > $(ECO_WRONG)/eco.log 2>&1 || (tail -20 $(ECO_WRONG)/eco.log; exit 1)
	NETLIST=$(ECO_WRONG)/final.v NETLIST_TOP=caf_slice MACROS="$(SLICE_MACROS)" $(PNR) scripts/equivalence_final.tcl > $(ECO_WRONG)/equivalence_netlist.log 2>&1 || (tail -20 $(ECO_WRONG)/equivalence_netlist.log; exit 1)
	@EQ_WORK=equivalence $(EQUIVALENCE_RUN) $(ECO_WRONG) caf_slice $(ECO_WRONG)/final.equivalence.v $(ECO_SLICE)/1_synth_stages clk_core -- $(ECO_SLICE_RTL) > $(ECO_WRONG)/equivalence.log 2>&1; \
	  status=$$?; cat $(ECO_WRONG)/equivalence.log; \
	  if [ $$status -ne 1 ]; then echo "eco-check-equivalence: exit $$status on the wrong connection, where only a found difference passes"; exit 1; fi

.PHONY: eco-check-equivalence

# the masks that the change makes anew: a per-layer XOR of the merged top,
# slices inside, against Release 1.1
$(ECO_DIR)/masks.csv: $(ECO_TOP)/final.gds $(TOP)/final.gds scripts/mask_xor.py
	$(PYTHON_EXE) scripts/mask_xor.py --before $(TOP)/final.gds --after $(ECO_TOP)/final.gds --top kluang_caf \
	  --lyp $(PLATFORM)/sg13g2.lyp --out $@.new > $(ECO_DIR)/masks.log 2>&1 || (tail -20 $(ECO_DIR)/masks.log; exit 1)
	@mv $@.new $@
	@tail -1 $(ECO_DIR)/masks.log

eco-masks: $(ECO_DIR)/masks.csv

# every step of the change: layouts, proofs, sign-off of each level, own checks
eco-signoff:
	@mkdir -p build/signoff; rm -f build/signoff/eco_failed
	$(MAKE) eco-top || echo eco-layout >> build/signoff/eco_failed
	$(MAKE) eco-slice-equivalence || echo eco-slice-equivalence >> build/signoff/eco_failed
	$(MAKE) eco-top-equivalence || echo eco-top-equivalence >> build/signoff/eco_failed
	$(MAKE) eco-check-equivalence || echo eco-check-equivalence >> build/signoff/eco_failed
	$(MAKE) signoff-caf_slice_eco || echo caf_slice_eco >> build/signoff/eco_failed
	$(MAKE) signoff-kluang_caf_eco || echo kluang_caf_eco >> build/signoff/eco_failed
	$(MAKE) eco-own-checks || echo eco-own-checks >> build/signoff/eco_failed
	$(MAKE) eco-own-sim-checks || echo eco-own-sim-checks >> build/signoff/eco_failed
	$(MAKE) eco-masks || echo eco-masks >> build/signoff/eco_failed
	@if [ -s build/signoff/eco_failed ]; then echo "eco-signoff: failed steps:"; cat build/signoff/eco_failed; exit 1; fi
	@echo "eco-signoff: every level and check passed"

.PHONY: eco-masks eco-signoff

include mk/eco_checks.mk
include mk/eco_bench.mk
