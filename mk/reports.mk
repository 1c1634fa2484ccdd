# delivered report excerpts under runs/reports, from a finished whole sign-off run of each level
REPORT_RUN_caf_slice ?= build/signoff/caf_slice
REPORT_RUN_kluang_caf ?= build/signoff/kluang_caf
# commit of the layouts and sources that the runs read, when the excerpts are written at a later one
REPORT_COMMIT ?= HEAD
REPORTS := runs/reports

reports:
	python3 scripts/reports.py --caf-slice $(REPORT_RUN_caf_slice) --kluang-caf $(REPORT_RUN_kluang_caf) \
	  --checks $(CHECKS) --simchecks $(SIM_CHECKS) --out $(REPORTS) \
	  --commit $(REPORT_COMMIT)

.PHONY: reports
