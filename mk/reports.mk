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
REPORT_SIM_NAMES ?= $(OWN_SIM_CHECKS)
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
