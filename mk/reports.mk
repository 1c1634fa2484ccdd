# delivered report excerpts under runs/reports, from a finished whole sign-off run of each level
REPORT_RUN_caf_slice ?= build/signoff/caf_slice
REPORT_RUN_kluang_caf ?= build/signoff/kluang_caf
# the sign-off's name of each run, and the layout folder whose final.def it signed off
REPORT_NAME_caf_slice ?= caf_slice
REPORT_NAME_kluang_caf ?= kluang_caf
REPORT_LAYOUT_caf_slice ?= $(SLICE)
REPORT_LAYOUT_kluang_caf ?= $(TOP)
REPORT_CHECKS ?= $(CHECKS)
REPORT_SIM_CHECKS ?= $(SIM_CHECKS)
# the added bench runs keep their logs with the bench's (build/tb), so the
# excerpt holds the checks that write build/simchecks
REPORT_SIM_NAMES ?= $(filter-out bench-added bench-added-check,$(OWN_SIM_CHECKS))
# commit of the layouts and sources that the runs read, when the excerpts are written at a later one
REPORT_COMMIT ?= HEAD
REPORT_OPTIONS ?=
REPORTS := runs/reports

define report_excerpts
python3 scripts/reports.py --caf-slice $(REPORT_RUN_caf_slice) --kluang-caf $(REPORT_RUN_kluang_caf) \
	  --caf-slice-name $(REPORT_NAME_caf_slice) --kluang-caf-name $(REPORT_NAME_kluang_caf) \
	  --caf-slice-layout $(REPORT_LAYOUT_caf_slice) --kluang-caf-layout $(REPORT_LAYOUT_kluang_caf) \
	  --checks $(REPORT_CHECKS) --simchecks $(REPORT_SIM_CHECKS) --sim-checks $(REPORT_SIM_NAMES) --out $(REPORTS) \
	  --commit $(REPORT_COMMIT) $(REPORT_OPTIONS)
endef

reports:
	$(report_excerpts)

.PHONY: reports

# the top's worst setup ends at the slow corner in the flow's timer, beside
# sign-off's slack for the same ends; ENDPOINT_SPEF names other parasitics and
# ENDPOINT_CONSTRAINTS the constraints of the commit that the layout was built at
ENDPOINT_LAYOUT ?= $(TOP)
ENDPOINT_SIGNOFF ?= $(REPORT_RUN_kluang_caf)
ENDPOINT_SPEF ?= $(ENDPOINT_LAYOUT)/final_slow.spef
ENDPOINT_SLICE_VIEWS ?= $(ENDPOINT_LAYOUT)/../caf_slice/views
ENDPOINT_CONSTRAINTS ?= constraints
ENDPOINT_OUT ?= build/endpoint_compare
ENDPOINT_COUNT ?= 20
ENDPOINT_THREADS ?= 4

endpoint-compare:
	@mkdir -p $(ENDPOINT_OUT)
	@status=0; for mode in func bist; do \
	  MODE=$$mode CORNER=slow ODB=$(ENDPOINT_LAYOUT)/final.odb SPEF=$(ENDPOINT_SPEF) SIGNOFF_RUN=$(ENDPOINT_SIGNOFF) \
	  MACROS="$(TOP_MACROS)" SLICE_VIEWS=$(ENDPOINT_SLICE_VIEWS) COUNT=$(ENDPOINT_COUNT) THREADS=$(ENDPOINT_THREADS) CONSTRAINTS=$(ENDPOINT_CONSTRAINTS) \
	  $(PNR) scripts/endpoint_compare.tcl > $(ENDPOINT_OUT)/$$mode.log 2>&1 || status=1; \
	  grep '^endpoint\|^FAIL' $(ENDPOINT_OUT)/$$mode.log; \
	  tail -1 $(ENDPOINT_OUT)/$$mode.log | grep -q '^endpoint compare: passed$$' || { status=1; echo "$$mode: failed, see $(ENDPOINT_OUT)/$$mode.log"; }; \
	done; exit $$status

.PHONY: endpoint-compare

# power by unit, register group and clock gate from a build's finished sign-off runs,
# at the corner that the power check reads
POWER_BUILD ?= build
POWER_TABLE_OUT ?= build/power_table
POWER_LEVELS ?= caf_slice kluang_caf
POWER_LIBERTY ?= $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

power-table:
	@status=0; for level in $(POWER_LEVELS); do \
	  python3 scripts/power_table.py --build $(POWER_BUILD) --level $$level --liberty $(POWER_LIBERTY) \
	    --out $(POWER_TABLE_OUT) || status=1; \
	done; exit $$status

.PHONY: power-table
