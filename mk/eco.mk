# a change in metal alone on a level's final database, for a release after its
# layout is frozen: flow/eco/eco.tcl wires spare cells as an edit list says,
# routes the changed nets again on ECO_LAYERS and holds every other net
#   make eco-change LEVEL=caf_slice ECO_EDITS=flow/eco/NAME.tcl [ECO_OUT=DIR]
# The change's RTL and testbench go in as patches that are applied to a copy of
# the frozen sources, and the change gets its own sign-off configuration with a
# [frozen] table against the level's final DEF.
ECO_LAYERS ?= Metal2-Metal3
ECO_OUT ?= build/eco/$(LEVEL)
ECO_ENV = THREADS=$(THREADS) CORNER="$(FLOW_CORNERS)" ECO_LAYERS=$(ECO_LAYERS) NET_LAYERS_HOOK=tools/net_layers.tcl

eco-change: FORCE
	$(if $(filter caf_slice kluang_caf,$(LEVEL)),,$(error LEVEL names no level))
	$(if $(ECO_EDITS),,$(error ECO_EDITS names no edit list))
	@mkdir -p $(ECO_OUT)
	$(ECO_ENV) BUILD_DIR=$(if $(filter caf_slice,$(LEVEL)),$(SLICE),$(TOP)) SLICE_VIEWS=$(SLICE)/views FLOW_DIR=flow/$(LEVEL) ECO_OUT=$(ECO_OUT) ECO_EDITS=$(ECO_EDITS) \
	SDC=constraints/$(LEVEL)/func.sdc $(PNR) flow/eco/eco.tcl > $(ECO_OUT)/eco.log 2>&1 || (tail -20 $(ECO_OUT)/eco.log; exit 1)
	@grep '^eco: [0-9]\|^timing eco' $(ECO_OUT)/eco.log

.PHONY: eco-change
