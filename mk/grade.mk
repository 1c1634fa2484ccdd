# worst paths by class of both levels, at placement and after the clock trees
# (and on the routed layout with its extracted parasitics, with PATH_STAGES
# naming final), setup at the slow corner and hold at the fast one; BUILD
# names the layouts and CORE_PERIOD the grade, as for grade-trial
PATHS_DIR = $(BUILD)/paths
PATH_STAGES ?= 3_place 4_clock
path-classes:
	@mkdir -p $(PATHS_DIR)
	@for stage in $(PATH_STAGES); do for corner in slow fast; do \
	  spef=; if [ $$stage = final ]; then spef=final_$$corner.spef; fi; \
	  LEVEL=caf_slice BUILD_DIR=$(SLICE) STAGE=$$stage CORNER=$$corner SDC=$(SLICE_SDC) THREADS=$(THREADS) SPEF=$${spef:+$(SLICE)/$$spef} \
	  REPORT=$(PATHS_DIR)/caf_slice_$${stage}_$$corner.rpt $(PNR) scripts/path_classes.tcl > $(PATHS_DIR)/caf_slice_$${stage}_$$corner.log 2>&1 \
	    || { tail -5 $(PATHS_DIR)/caf_slice_$${stage}_$$corner.log; exit 1; }; \
	  grep '^class\|^worst' $(PATHS_DIR)/caf_slice_$${stage}_$$corner.log; \
	  LEVEL=kluang_caf BUILD_DIR=$(TOP) SLICE_VIEWS=$(SLICE)/views STAGE=$$stage CORNER=$$corner SDC=$(TOP_SDC) THREADS=$(THREADS) SPEF=$${spef:+$(TOP)/$$spef} \
	  REPORT=$(PATHS_DIR)/kluang_caf_$${stage}_$$corner.rpt $(PNR) scripts/path_classes.tcl > $(PATHS_DIR)/kluang_caf_$${stage}_$$corner.log 2>&1 \
	    || { tail -5 $(PATHS_DIR)/kluang_caf_$${stage}_$$corner.log; exit 1; }; \
	  grep '^class\|^worst' $(PATHS_DIR)/kluang_caf_$${stage}_$$corner.log; \
	done; done
.PHONY: path-classes

# pictures of a trial's slice, routed, and top after its clock trees, for its run record
GRADE_IMAGES ?= runs/images
grade-pictures:
	@mkdir -p $(GRADE_IMAGES)
	WIDTH=400 MACROS="$(SLICE_MACROS)" SLICE_LEF=none DEF=$(SLICE)/final.def IMAGE=$(GRADE_IMAGES)/grade_$(CORE_PERIOD)_caf_slice.png \
	  $(PICTURE) > $(SLICE)/picture.log 2>&1 || (tail -5 $(SLICE)/picture.log; exit 1)
	WIDTH=1000 MACROS="$(TOP_MACROS)" SLICE_LEF=$(SLICE)/views/caf_slice.lef DEF=$(TOP)/4_clock.def IMAGE=$(GRADE_IMAGES)/grade_$(CORE_PERIOD)_kluang_caf.png \
	  $(PICTURE) > $(TOP)/picture.log 2>&1 || (tail -5 $(TOP)/picture.log; exit 1)
.PHONY: grade-pictures
