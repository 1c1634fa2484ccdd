# install locations of the kit and the flow's platform files, where the environment names none
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

include tools/tools.mk

THREADS ?= 8
CORNER ?= slow
FLOW_CORNERS ?= slow fast
export THREADS

KLAYOUT := klayout -zz
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
GDS_MERGE = $(KLAYOUT) -rd lyt=$(PLATFORM)/sg13g2.lyt -rd map=$(PLATFORM)/sg13g2.map -r flow/lib/gds.py

# the build folder of the layouts; a trial of another speed grade gets its own
BUILD ?= build
SLICE := $(BUILD)/caf_slice
TOP := $(BUILD)/kluang_caf

# the core period of another speed grade, for a trial; the constraints' own
# grade stands unless it is given
ifdef CORE_PERIOD
export CORE_PERIOD
endif
SLICE_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist
TOP_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# sources from the level's design description, else every file of the level
design_files = $(or $(shell python3 -c 'import json,sys,os; [print(" ".join(d["files"])) for d in [json.load(open(f)) for f in sys.argv[2:] if os.path.exists(f)] if d["top"] == sys.argv[1]][:1]' $(1) designs/$(1).json design.json),$(2))
SLICE_RTL := $(call design_files,caf_slice,$(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv))
TOP_RTL := $(call design_files,kluang_caf,$(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv) rtl/slice/caf_slice.sv)
SLICE_SDC := constraints/caf_slice/func.sdc
TOP_SDC := constraints/kluang_caf/func.sdc
FLOW_LIB := $(filter-out flow/lib/flat_timing.tcl flow/lib/picture.tcl,$(wildcard flow/lib/*.tcl))

.DELETE_ON_ERROR:
.PHONY: all slice top slice-synth slice-floorplan slice-place slice-clock slice-route slice-eco slice-views slice-equivalence \
        slice-equivalence-final check-equivalence-final top-synth top-floorplan top-place top-clock top-route top-eco top-equivalence top-equivalence-final flat-timing ci-flow check-floorplan check-floorplan-top pictures unit-cells cell-classes unit-map congestion-map bus-wires spare-lists spare-trial clean-slice clean-top FORCE

all: slice top

# content sums: a stage reruns when the content of its inputs changes, not their dates
define content_sum
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; echo 'core period $(CORE_PERIOD)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

PNR_ENV = BUILD_DIR=$(@D) THREADS=$(THREADS) CORNER=$(CORNER) $(PNR_HOOKS)

# slice synthesis
$(SLICE)/1_synth.sum: FORCE
	$(call content_sum,$(SLICE_RTL) $(wildcard constraints/caf_slice/*.sdc) constraints/grade.sdc constraints/match.sdc $(SYNTH_SCRIPT) tools/tools.mk,$(SLICE_RTL))

$(SLICE)/1_synth.v: $(SLICE)/1_synth.sum
	SYNTH_OUT=$(@D) SYNTH_TOP=caf_slice SYNTH_FILES="$(SLICE_RTL)" SYNTH_SDC=$(SLICE_SDC) \
	SYNTH_BLOCK_LIBS= SYNTH_BLACKBOXES= $(SYNTH) $(SYNTH_SCRIPT) > $(@D)/1_synth.log 2>&1 || (tail -20 $(@D)/1_synth.log; exit 1)

# slice floorplan, scan flops and grid
$(SLICE)/2_1_floorplan.sum: FORCE $(SLICE)/1_synth.v
	$(call content_sum,$(SLICE)/1_synth.v $(FLOW_LIB) flow/caf_slice/setup.tcl flow/caf_slice/floorplan.tcl flow/caf_slice/pin_order.txt $(wildcard constraints/caf_slice/*.sdc) constraints/grade.sdc constraints/match.sdc tools/tools.mk)

$(SLICE)/2_1_floorplan.odb: $(SLICE)/2_1_floorplan.sum
	$(PNR_ENV) SDC=$(SLICE_SDC) $(PNR) flow/caf_slice/floorplan.tcl > $(@D)/2_1_floorplan.log 2>&1 || (tail -20 $(@D)/2_1_floorplan.log; exit 1)

$(SLICE)/2_floorplan.sum: FORCE $(SLICE)/2_1_floorplan.odb
	$(call content_sum,$(SLICE)/2_1_floorplan.def $(FLOW_LIB) flow/caf_slice/setup.tcl flow/caf_slice/pdn.tcl tools/tools.mk)

$(SLICE)/2_floorplan.odb: $(SLICE)/2_floorplan.sum
	$(PNR_ENV) $(PNR) flow/caf_slice/pdn.tcl > $(@D)/2_floorplan.log 2>&1 || (tail -20 $(@D)/2_floorplan.log; exit 1)

# slice placement, with the scan chains stitched after global placement
$(SLICE)/3_place.sum: FORCE $(SLICE)/2_floorplan.odb
	$(call content_sum,$(SLICE)/2_floorplan.def $(FLOW_LIB) flow/caf_slice/setup.tcl flow/caf_slice/place.tcl $(wildcard constraints/caf_slice/*.sdc) constraints/grade.sdc constraints/match.sdc tools/tools.mk)

$(SLICE)/3_place.odb: $(SLICE)/3_place.sum
	$(PNR_ENV) SDC=$(SLICE_SDC) $(PNR) flow/caf_slice/place.tcl > $(@D)/3_place.log 2>&1 || (tail -20 $(@D)/3_place.log; exit 1)
	@grep '^timing ' $(@D)/3_place.log

# slice clock tree and hold repair, at both corners
$(SLICE)/4_clock.sum: FORCE $(SLICE)/3_place.odb
	$(call content_sum,$(SLICE)/3_place.def $(FLOW_LIB) flow/caf_slice/setup.tcl flow/caf_slice/clock.tcl $(wildcard constraints/caf_slice/*.sdc) constraints/grade.sdc constraints/match.sdc tools/tools.mk)

$(SLICE)/4_clock.odb: $(SLICE)/4_clock.sum
	$(PNR_ENV) CORNER="$(FLOW_CORNERS)" SDC=$(SLICE_SDC) $(PNR) flow/caf_slice/clock.tcl > $(@D)/4_clock.log 2>&1 || (tail -20 $(@D)/4_clock.log; exit 1)
	@grep '^timing \|^clock' $(@D)/4_clock.log

# slice routing, fill and the final database
$(SLICE)/5_route.sum: FORCE $(SLICE)/4_clock.odb
	$(call content_sum,$(SLICE)/4_clock.def $(FLOW_LIB) flow/caf_slice/setup.tcl flow/caf_slice/route.tcl $(wildcard constraints/caf_slice/*.sdc) constraints/grade.sdc constraints/match.sdc tools/tools.mk)

$(SLICE)/final.odb: $(SLICE)/5_route.sum
	$(PNR_ENV) CORNER="$(FLOW_CORNERS)" SDC=$(SLICE_SDC) $(PNR) flow/caf_slice/route.tcl > $(@D)/5_route.log 2>&1 || (tail -20 $(@D)/5_route.log; exit 1)
	@grep '^timing 5_route \|^clock 5_route\|^route:' $(@D)/5_route.log

$(SLICE)/final.def $(SLICE)/final.v $(SLICE)/final.spef: $(SLICE)/final.odb
	@test -f $@

$(SLICE)/final.gds: $(SLICE)/final.def flow/lib/gds.py
	$(GDS_MERGE) -rd def_file=$< -rd out=$@ -rd top=caf_slice \
	  -rd lefs="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(SLICE_MACROS:%=$(SRAM_KIT)/lef/%.lef)" \
	  -rd gds="$(PLATFORM)/gds/sg13g2_stdcell.gds $(SLICE_MACROS:%=$(SRAM_KIT)/gds/%.gds)" > $(@D)/final_gds.log 2>&1 || (tail -20 $(@D)/final_gds.log; exit 1)

# slice views for the top from the final slice, one corner a session
$(SLICE)/views/caf_slice_%.lib: $(SLICE)/final.odb flow/caf_slice/views.tcl $(FLOW_LIB)
	@mkdir -p $(@D)
	BUILD_DIR=$(SLICE) THREADS=$(THREADS) CORNER=$* SDC=$(SLICE_SDC) SDC_VIEWS=1 $(PNR) flow/caf_slice/views.tcl > $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; exit 1)
	@grep '^clock views' $(@D)/$*.log

# slice equivalence of the globally placed netlist
$(SLICE)/3_1_global.equivalence.v: $(SLICE)/3_place.odb flow/lib/equivalence_netlist.tcl
	BUILD_DIR=$(SLICE) STAGE=3_1_global MACROS="$(SLICE_MACROS)" $(PNR) flow/lib/equivalence_netlist.tcl > $(SLICE)/equivalence_netlist.log 2>&1

slice-equivalence: $(SLICE)/3_1_global.equivalence.v
	$(EQUIVALENCE_RUN) $(SLICE) caf_slice $< $(SLICE)/1_synth_stages clk_core -- $(SLICE_RTL)

# slice equivalence of the final netlist, read from final.v so that a changed
# copy of it takes the same path; the script stays out of flow/lib, where any
# change reruns every layout stage
$(SLICE)/final.equivalence.v: $(SLICE)/final.v scripts/equivalence_final.tcl
	NETLIST=$< NETLIST_TOP=caf_slice MACROS="$(SLICE_MACROS)" $(PNR) scripts/equivalence_final.tcl > $(SLICE)/equivalence_final.log 2>&1 || (tail -20 $(SLICE)/equivalence_final.log; exit 1)

slice-equivalence-final: $(SLICE)/final.equivalence.v
	EQ_WORK=equivalence_final $(EQUIVALENCE_RUN) $(SLICE) caf_slice $< $(SLICE)/1_synth_stages clk_core -- $(SLICE_RTL)

# the final check must also be seen to fail, on a copy of the slice's final
# netlist with one NAND gate made an AND; only a found difference passes
check-equivalence-final: $(SLICE)/final.v scripts/swap_gate.py scripts/equivalence_final.tcl
	python3 scripts/swap_gate.py $< $(SLICE)/final_mutant.v
	NETLIST=$(SLICE)/final_mutant.v NETLIST_TOP=caf_slice MACROS="$(SLICE_MACROS)" $(PNR) scripts/equivalence_final.tcl > $(SLICE)/equivalence_mutant.log 2>&1 || (tail -20 $(SLICE)/equivalence_mutant.log; exit 1)
	@EQ_WORK=equivalence_mutant $(EQUIVALENCE_RUN) $(SLICE) caf_slice $(SLICE)/final_mutant.equivalence.v $(SLICE)/1_synth_stages clk_core -- $(SLICE_RTL) > $(SLICE)/equivalence_mutant.log 2>&1; \
	  status=$$?; cat $(SLICE)/equivalence_mutant.log; \
	  if [ $$status -ne 1 ]; then echo "equivalence check: exit $$status on the changed netlist, where only a found difference passes"; exit 1; fi

# the abstract is written in the slow corner's session
$(SLICE)/views/caf_slice.lef: $(SLICE)/views/caf_slice_slow.lib
	@test -f $@

# an ECO: make slice-eco ECO_PATCH=FILE.tcl [ECO_FROM=4_clock]
ECO_FROM ?= 4_clock
slice-eco: $(SLICE)/$(ECO_FROM).odb
	$(if $(ECO_PATCH),,$(error ECO_PATCH names no patch))
	BUILD_DIR=$(SLICE) THREADS=$(THREADS) CORNER=$(CORNER) SDC=$(SLICE_SDC) ECO_FROM=$(ECO_FROM) ECO_PATCH=$(ECO_PATCH) \
	$(PNR) flow/caf_slice/eco.tcl > $(SLICE)/5_eco.log 2>&1 || (tail -20 $(SLICE)/5_eco.log; exit 1)

slice-synth: $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-place: $(SLICE)/3_place.odb
slice-clock: $(SLICE)/4_clock.odb
slice-route: $(SLICE)/final.odb
slice-views: $(SLICE)/views/caf_slice.lef $(SLICE)/views/caf_slice_slow.lib $(SLICE)/views/caf_slice_fast.lib $(SLICE)/views/caf_slice_typ.lib
slice: $(SLICE)/final.gds $(SLICE)/final.v slice-views

# top synthesis, with the slice as a hardened block
TOP_ENV = SLICE_VIEWS=$(SLICE)/views

$(TOP)/1_synth.sum: FORCE $(SLICE)/views/caf_slice_slow.lib
	$(call content_sum,$(TOP_RTL) $(wildcard constraints/kluang_caf/*.sdc) constraints/grade.sdc constraints/match.sdc $(SLICE)/views/caf_slice_slow.lib $(SYNTH_SCRIPT) tools/tools.mk,$(TOP_RTL))

$(TOP)/1_synth.v: $(TOP)/1_synth.sum
	SYNTH_OUT=$(@D) SYNTH_TOP=kluang_caf SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
	SYNTH_BLOCK_LIBS=$(SLICE)/views/caf_slice_slow.lib SYNTH_BLACKBOXES=caf_slice SYNTH_KEEP_HIERARCHY=1 $(SYNTH) $(SYNTH_SCRIPT) > $(@D)/1_synth.log 2>&1 || (tail -20 $(@D)/1_synth.log; exit 1)

# top floorplan, scan flops and grid
$(TOP)/2_1_floorplan.sum: FORCE $(TOP)/1_synth.v $(SLICE)/views/caf_slice.lef
	$(call content_sum,$(TOP)/1_synth.v $(SLICE)/views/caf_slice.lef $(FLOW_LIB) flow/kluang_caf/setup.tcl flow/kluang_caf/floorplan.tcl flow/kluang_caf/pin_order.txt $(wildcard constraints/kluang_caf/*.sdc) constraints/grade.sdc constraints/match.sdc tools/tools.mk)

$(TOP)/2_1_floorplan.odb: $(TOP)/2_1_floorplan.sum
	$(PNR_ENV) $(TOP_ENV) SDC=$(TOP_SDC) $(PNR) flow/kluang_caf/floorplan.tcl > $(@D)/2_1_floorplan.log 2>&1 || (tail -20 $(@D)/2_1_floorplan.log; exit 1)

$(TOP)/2_floorplan.sum: FORCE $(TOP)/2_1_floorplan.odb
	$(call content_sum,$(TOP)/2_1_floorplan.def $(FLOW_LIB) flow/kluang_caf/setup.tcl flow/kluang_caf/pdn.tcl tools/tools.mk)

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.sum
	$(PNR_ENV) $(TOP_ENV) $(PNR) flow/kluang_caf/pdn.tcl > $(@D)/2_floorplan.log 2>&1 || (tail -20 $(@D)/2_floorplan.log; exit 1)

# top placement, with its seven chains stitched after global placement
$(TOP)/3_place.sum: FORCE $(TOP)/2_floorplan.odb
	$(call content_sum,$(TOP)/2_floorplan.def $(SLICE)/views/caf_slice_slow.lib $(FLOW_LIB) flow/kluang_caf/setup.tcl flow/kluang_caf/place.tcl $(wildcard constraints/kluang_caf/*.sdc) constraints/grade.sdc constraints/match.sdc tools/tools.mk)

$(TOP)/3_place.odb: $(TOP)/3_place.sum
	$(PNR_ENV) $(TOP_ENV) SDC=$(TOP_SDC) $(PNR) flow/kluang_caf/place.tcl > $(@D)/3_place.log 2>&1 || (tail -20 $(@D)/3_place.log; exit 1)
	@grep '^timing ' $(@D)/3_place.log

# top equivalence, with the slices compared at their pins
$(TOP)/3_1_global.equivalence.v: $(TOP)/3_place.odb flow/lib/equivalence_netlist.tcl
	BUILD_DIR=$(TOP) STAGE=3_1_global MACROS="$(TOP_MACROS)" SLICE_LEF=$(SLICE)/views/caf_slice.lef $(PNR) flow/lib/equivalence_netlist.tcl > $(TOP)/equivalence_netlist.log 2>&1

top-equivalence: $(TOP)/3_1_global.equivalence.v
	EQ_BLACKBOXES=caf_slice $(EQUIVALENCE_RUN) $(TOP) kluang_caf $< $(TOP)/1_synth_stages "clk_core clk_fab clk_adc tck" -- $(TOP_RTL)

# top equivalence of the final netlist
$(TOP)/final.equivalence.v: $(TOP)/final.v scripts/equivalence_final.tcl
	NETLIST=$< NETLIST_TOP=kluang_caf MACROS="$(TOP_MACROS)" SLICE_LEF=$(SLICE)/views/caf_slice.lef $(PNR) scripts/equivalence_final.tcl > $(TOP)/equivalence_final.log 2>&1 || (tail -20 $(TOP)/equivalence_final.log; exit 1)

top-equivalence-final: $(TOP)/final.equivalence.v
	EQ_WORK=equivalence_final EQ_BLACKBOXES=caf_slice $(EQUIVALENCE_RUN) $(TOP) kluang_caf $< $(TOP)/1_synth_stages "clk_core clk_fab clk_adc tck" -- $(TOP_RTL)

# top clock trees and hold repair
$(TOP)/4_clock.sum: FORCE $(TOP)/3_place.odb
	$(call content_sum,$(TOP)/3_place.def $(SLICE)/views/caf_slice_slow.lib $(FLOW_LIB) flow/kluang_caf/setup.tcl flow/kluang_caf/clock.tcl $(wildcard constraints/kluang_caf/*.sdc) constraints/grade.sdc constraints/match.sdc tools/tools.mk)

$(TOP)/4_clock.odb: $(TOP)/4_clock.sum
	$(PNR_ENV) CORNER="$(FLOW_CORNERS)" $(TOP_ENV) SDC=$(TOP_SDC) $(PNR) flow/kluang_caf/clock.tcl > $(@D)/4_clock.log 2>&1 || (tail -20 $(@D)/4_clock.log; exit 1)
	@grep '^timing \|^clock' $(@D)/4_clock.log

top-eco: $(TOP)/$(ECO_FROM).odb
	$(if $(ECO_PATCH),,$(error ECO_PATCH names no patch))
	BUILD_DIR=$(TOP) THREADS=$(THREADS) CORNER=$(CORNER) $(TOP_ENV) SDC=$(TOP_SDC) ECO_FROM=$(ECO_FROM) ECO_PATCH=$(ECO_PATCH) \
	$(PNR) flow/kluang_caf/eco.tcl > $(TOP)/5_eco.log 2>&1 || (tail -20 $(TOP)/5_eco.log; exit 1)

# top routing, fill and the final database
$(TOP)/5_route.sum: FORCE $(TOP)/4_clock.odb
	$(call content_sum,$(TOP)/4_clock.def $(SLICE)/views/caf_slice_slow.lib $(FLOW_LIB) flow/kluang_caf/setup.tcl flow/kluang_caf/route.tcl $(wildcard constraints/kluang_caf/*.sdc) constraints/grade.sdc constraints/match.sdc tools/tools.mk)

$(TOP)/final.odb: $(TOP)/5_route.sum
	$(PNR_ENV) CORNER="$(FLOW_CORNERS)" $(TOP_ENV) SDC=$(TOP_SDC) $(PNR) flow/kluang_caf/route.tcl > $(@D)/5_route.log 2>&1 || (tail -20 $(@D)/5_route.log; exit 1)
	@grep '^timing 5_route \|^clock 5_route\|^route:' $(@D)/5_route.log

$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/final.odb
	@test -f $@

$(TOP)/final.gds: $(TOP)/final.def $(SLICE)/final.gds flow/lib/gds.py
	$(GDS_MERGE) -rd def_file=$< -rd out=$@ -rd top=kluang_caf \
	  -rd lefs="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(TOP_MACROS:%=$(SRAM_KIT)/lef/%.lef) $(SLICE)/views/caf_slice.lef" \
	  -rd gds="$(PLATFORM)/gds/sg13g2_stdcell.gds $(TOP_MACROS:%=$(SRAM_KIT)/gds/%.gds) $(SLICE)/final.gds" > $(@D)/final_gds.log 2>&1 || (tail -20 $(@D)/final_gds.log; exit 1)

# flat timing of the top with the routed slices inside, one corner a session
$(TOP)/flat_%.log: $(TOP)/final.odb $(SLICE)/final.odb flow/lib/flat_timing.tcl
	BUILD_DIR=$(TOP) SLICE_DIR=$(SLICE) THREADS=$(THREADS) CORNER=$* SDC=$(TOP_SDC) MACROS="$(TOP_MACROS)" \
	$(PNR) flow/lib/flat_timing.tcl > $@.new 2>&1 || (tail -20 $@.new; exit 1)
	@mv $@.new $@
	@grep '^flat\|^clock flat' $@

flat-timing: $(TOP)/flat_slow.log $(TOP)/flat_fast.log $(TOP)/flat_typ.log

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb
top-clock: $(TOP)/4_clock.odb
top-route: $(TOP)/final.odb
top: slice $(TOP)/final.gds $(TOP)/final.v

# a trial of another speed grade on the same floorplans, in a build folder of
# its own: the slice to its views for the top, the top through its clock trees
GRADE_PERIOD ?= 6.666
GRADE_BUILD ?= build/grade_$(GRADE_PERIOD)
grade-trial:
	$(MAKE) slice-views top-clock BUILD=$(GRADE_BUILD) CORE_PERIOD=$(GRADE_PERIOD)
.PHONY: grade-trial

# layout pictures of the final levels, committed under doc/images
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/lib/picture.tcl

# of the final layouts, unless the layout folders are given
PICTURE_SLICE ?= $(SLICE)
PICTURE_TOP ?= $(TOP)

doc/images/caf_slice.png: $(PICTURE_SLICE)/final.def flow/lib/picture.tcl
	@mkdir -p $(@D)
	WIDTH=400 MACROS="$(SLICE_MACROS)" SLICE_LEF=none DEF=$< IMAGE=$@ $(PICTURE) > $(PICTURE_SLICE)/picture.log 2>&1 || (tail -5 $(PICTURE_SLICE)/picture.log; exit 1)

# the top drawn by its parts, slices, SRAMs and the strip's units each in a colour of its own,
# with KLayout's Python module; the supply grid would hide them
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_LEFS = $(PLATFORM)/lef/sg13g2_stdcell.lef $(foreach macro,$(TOP_MACROS),$(SRAM_KIT)/lef/$(macro).lef) $(PICTURE_SLICE)/views/caf_slice.lef

doc/images/kluang_caf.png: $(PICTURE_TOP)/final.def scripts/layout_picture.py
	@mkdir -p $(@D)
	$(PICTURE_PYTHON) scripts/layout_picture.py $< $@ $(PICTURE_LEFS) --width 1000 > $(PICTURE_TOP)/picture.log 2>&1 || (tail -5 $(PICTURE_TOP)/picture.log; exit 1)

pictures: doc/images/caf_slice.png doc/images/kluang_caf.png

# the top's synthesized cells by unit, and a level's placed cells by class
# (CLASS_DEFS, one DEF or several side by side)
SLOW_STDCELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CLASS_DEFS ?= $(TOP)/3_place.def
unit-cells: $(TOP)/1_synth.v
	python3 scripts/unit_cells.py $(TOP)/1_synth.v $(SLOW_STDCELL_LIB)
cell-classes: FORCE
	python3 scripts/cell_classes.py --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(CLASS_DEFS)
bus-wires: FORCE
	python3 scripts/bus_wires.py $(or $(BUS_DEF),$(TOP)/3_place.def) $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  $(SLICE)/views/caf_slice.lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
unit-map: FORCE
	python3 scripts/unit_map.py $(or $(MAP_DEF),$(TOP)/3_place.def) $(or $(MAP_IMAGE),$(TOP)/units.png)

# the top's crowded gcells at placement over its cells and macros (CONGESTION_LAYOUT another top)
CONGESTION_LAYOUT ?= $(TOP)
CONGESTION_IMAGE ?= $(CONGESTION_LAYOUT)/congestion.png
congestion-map: FORCE
	python3 scripts/congestion_map.py $(CONGESTION_LAYOUT)/3_place.def $(CONGESTION_LAYOUT)/3_place.congestion.rpt $(CONGESTION_IMAGE) \
	  --width 1600 --lef $(TOP_MACROS:%=$(SRAM_KIT)/lef/%.lef) $(CONGESTION_LAYOUT)/../caf_slice/views/caf_slice.lef

# spare cell lists under doc/spares, generated by scripts/spare_list.py from each level's
# final DEF as it stands, not through the flow's targets, which would rebuild the layout
SPARE_SLICE_DEF ?= $(SLICE)/final.def
SPARE_TOP_DEF ?= $(TOP)/final.def
spare-lists: FORCE
	@mkdir -p doc/spares
	python3 scripts/spare_list.py --def $(SPARE_SLICE_DEF) --out doc/spares/caf_slice.csv
	python3 scripts/spare_list.py --def $(SPARE_TOP_DEF) --out doc/spares/kluang_caf.csv

# a trial change in metal alone on a copy of each final layout, judged by the
# sign-off command's routing, antenna and frozen checks against that layout
SPARE_TRIAL := build/spare_trial
SPARE_TRIAL_caf_slice := spare_12_0
SPARE_TRIAL_kluang_caf := spare_9_0
spare-trial: FORCE
	@mkdir -p $(SPARE_TRIAL)
	LEVEL=caf_slice BUILD_DIR=$(SLICE) THREADS=$(THREADS) CORNER=slow SDC=$(SLICE_SDC) SPARE=$(SPARE_TRIAL_caf_slice) OUT=$(SPARE_TRIAL)/caf_slice.def \
	$(PNR) scripts/spare_trial.tcl > $(SPARE_TRIAL)/trial.log 2>&1 || (tail -20 $(SPARE_TRIAL)/trial.log; exit 1)
	@grep '^trial' $(SPARE_TRIAL)/trial.log
	$(SIGNOFF) run signoff/caf_slice_spare_trial.toml --only routing,antenna,frozen -j $(SIGNOFF_JOBS) --out $(SPARE_TRIAL)/signoff | tee $(SPARE_TRIAL)/signoff.log
	@tail -1 $(SPARE_TRIAL)/signoff.log | grep -q '^SIGNOFF PARTIAL'
	LEVEL=kluang_caf BUILD_DIR=$(TOP) THREADS=$(THREADS) CORNER=slow $(TOP_ENV) SDC=$(TOP_SDC) SPARE=$(SPARE_TRIAL_kluang_caf) OUT=$(SPARE_TRIAL)/kluang_caf.def \
	$(PNR) scripts/spare_trial.tcl > $(SPARE_TRIAL)/trial_top.log 2>&1 || (tail -20 $(SPARE_TRIAL)/trial_top.log; exit 1)
	@grep '^trial' $(SPARE_TRIAL)/trial_top.log
	$(SIGNOFF) run signoff/kluang_caf_spare_trial.toml --only routing,antenna,frozen -j $(SIGNOFF_JOBS) --out $(SPARE_TRIAL)/signoff_top | tee $(SPARE_TRIAL)/signoff_top.log
	@tail -1 $(SPARE_TRIAL)/signoff_top.log | grep -q '^SIGNOFF PARTIAL'

# the check must also be seen to fail, on the placed layout with the reference memory flipped
CHECK_SLICE = LEVEL=caf_slice BUILD_DIR=$(SLICE) MACROS="$(SLICE_MACROS)" $(OPENROAD) scripts/check_floorplan.tcl
check-floorplan: $(SLICE)/3_place.odb
	DEF=$(SLICE)/3_place.def $(CHECK_SLICE) > $(SLICE)/check_floorplan.log 2>&1 || (grep -v '^\[INFO' $(SLICE)/check_floorplan.log; exit 1)
	@grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components' $(SLICE)/check_floorplan.log
	sed -e '/^ *- u_ref_mem\\\/u_macro RM_/s/) N ;/) FS ;/' $(SLICE)/3_place.def > $(SLICE)/flipped.def
	@if DEF=$(SLICE)/flipped.def $(CHECK_SLICE) > $(SLICE)/check_flipped.log 2>&1; then \
	  echo "floorplan check passed a flipped memory"; exit 1; fi
	@grep '^FAIL' $(SLICE)/check_flipped.log

# the check must also be seen to fail, with the channelizer's region moved under the maps
CHECK_TOP = LEVEL=kluang_caf BUILD_DIR=$(TOP) DEF=$(TOP)/3_place.def MACROS="$(TOP_MACROS)" SLICE_LEF=$(SLICE)/views/caf_slice.lef \
  $(OPENROAD) scripts/check_floorplan.tcl
check-floorplan-top: $(TOP)/3_place.odb
	REGIONS=$(TOP)/3_place.regions $(CHECK_TOP) > $(TOP)/check_floorplan.log 2>&1 || (grep -v '^\[INFO' $(TOP)/check_floorplan.log; exit 1)
	@grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components' $(TOP)/check_floorplan.log
	awk '$$1 == "channelizer" { $$0 = "channelizer u_channelizer/* {{3000.0 894.18 3685.49 1049.89}}" } { print }' $(TOP)/3_place.regions > $(TOP)/moved.regions
	@grep -q '^channelizer u_channelizer/\* {{3000' $(TOP)/moved.regions || { echo "the channelizer's region was not moved"; exit 1; }
	@if REGIONS=$(TOP)/moved.regions $(CHECK_TOP) > $(TOP)/check_moved.log 2>&1; then \
	  echo "floorplan check passed a channelizer outside its region"; exit 1; fi
	@grep '^FAIL' $(TOP)/check_moved.log

# continuous integration: the slice flow through placement with equivalence, and
# the top through placement on the slice's views, each held to its floorplan targets
ci-flow: slice-place
	$(MAKE) slice-equivalence
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-top

clean-slice:
	rm -rf $(SLICE)

clean-top:
	rm -rf $(TOP)

# targets of simulation, sign-off and ci follow

# simulation and sign-off of the RTL, per level
SIGNOFF := signoff
SIGNOFF_JOBS ?= 4
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

function-%:
	@mkdir -p build/signoff
	$(SIGNOFF) run signoff/$*.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/function_$* | tee build/signoff_function_$*.log
	@tail -1 build/signoff_function_$*.log | grep -q '^SIGNOFF \(PARTIAL\|OPEN\|PASS\)'

early-caf_slice: slice-place
	@mkdir -p build/signoff
	$(SIGNOFF) run signoff/caf_slice.toml --early $(SLICE)/3_place.def -j $(SIGNOFF_JOBS) --out build/signoff/early_caf_slice | tee build/signoff_early_caf_slice.log
	@tail -1 build/signoff_early_caf_slice.log | grep -q '^SIGNOFF PARTIAL'

early-kluang_caf: top-place slice-views
	@mkdir -p build/signoff
	$(SIGNOFF) run signoff/kluang_caf.toml --early $(TOP)/3_place.def -j $(SIGNOFF_JOBS) --out build/signoff/early_kluang_caf | tee build/signoff_early_kluang_caf.log
	@tail -1 build/signoff_early_kluang_caf.log | grep -q '^SIGNOFF PARTIAL'

# continuous integration, from an empty build folder; the function checks of
# both levels share the machine
ci:
	$(MAKE) -j 2 function-caf_slice function-kluang_caf SIGNOFF_JOBS=6
	$(MAKE) ci-flow
	$(MAKE) collide-margin
	$(MAKE) bench-added bench-added-check
	$(MAKE) early-caf_slice early-kluang_caf
	@echo "ci: all steps passed"
.PHONY: ci early-caf_slice early-kluang_caf

include tb/bench.mk
include mk/sim_checks.mk
include mk/checks.mk
include mk/supply.mk
include mk/signoff.mk
include mk/handoff.mk
include mk/reports.mk
include mk/eco.mk
include mk/grade.mk
include mk/bist_timing.mk
include mk/power.mk
include mk/power_top.mk
include mk/collide.mk
include mk/formal.mk
