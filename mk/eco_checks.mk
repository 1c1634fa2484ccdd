# the project's own checks on the Release 1.2 layouts, into folders of their own
ECO_CHECK_LAYOUTS = LAYOUT_caf_slice=$(ECO_SLICE) LAYOUT_kluang_caf=$(ECO_TOP)

# the current density check reads the ir folder of a whole sign-off run of each changed level
eco-own-checks:
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_LAYOUTS) CHECKS=$(ECO_DIR)/checks \
	  EM_RUN_caf_slice=build/signoff/caf_slice_eco EM_RUN_kluang_caf=build/signoff/kluang_caf_eco

# the RTL reset check runs on the patched copy, and the abort run is added
eco-own-sim-checks: eco-sources
	$(MAKE) --no-print-directory own-sim-checks $(ECO_CHECK_LAYOUTS) SIM_CHECKS=$(ECO_DIR)/simchecks \
	  SIM_SOURCE_DIR=$(ECO_SRC) OWN_SIM_CHECKS="$(OWN_SIM_CHECKS) abort-check"

.PHONY: eco-own-checks eco-own-sim-checks
