# scan shift, MBIST and reset checks on the final netlists, outside the sign-off command
include tools/sim.mk

SIM_CHECKS := build/simchecks
SIM_SLICE_NETLIST ?= build/caf_slice/final.v
SIM_TOP_NETLIST ?= build/kluang_caf/final.v

SIM_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_CHECK_MODELS := $(SIM_CELL_MODELS)/sg13g2_udp.v $(SIM_CELL_MODELS)/sg13g2_stdcell.v \
  $(SIM_SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SIM_SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(SIM_SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(SIM_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SIM_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SIM_TOP_RTL := $(call design_files,kluang_caf,$(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv) $(wildcard rtl/slice/*.sv))

OWN_SIM_CHECKS := scan-check-slice scan-check-top mbist-check reset-check-rtl reset-check-top

.PHONY: own-sim-checks $(OWN_SIM_CHECKS)

own-sim-checks:
	@status=0; for check in $(OWN_SIM_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "$$check: FAIL"; }; \
	done; exit $$status

# a check that finds no netlist fails
define sim_need_files
	@for file in $(1); do test -f $$file || { echo "$@: $$file not found"; exit 1; }; done
endef

# one four-state run: check, bench top, sources, run options, pass line
define sim_check_run
	@mkdir -p $(SIM_CHECKS)/$(1)
	@printf '%s\n' +define+FUNCTIONAL $(SIM_CHECK_MODELS) $(3) > $(SIM_CHECKS)/$(1)/files.f
	@start=$$(date +%s.%N); \
	  $(call CHECK_SIM,$(SIM_CHECKS)/$(1)/files.f,$(2),$(4)) > $(SIM_CHECKS)/$(1)/sim.log 2>&1; status=$$?; \
	  end=$$(date +%s.%N); \
	  grep -v '^chain ' $(SIM_CHECKS)/$(1)/sim.log | grep -v '^ *Time:' | head -40; \
	  printf '%s: %.1f s\n' $(1) $$(echo "$$end - $$start" | bc); \
	  test $$status -eq 0 && grep -q '^$(5)' $(SIM_CHECKS)/$(1)/sim.log
endef

# scan shift through every chain, its length traced in the netlist
scan-check-slice:
	$(call sim_need_files,$(SIM_SLICE_NETLIST))
	@mkdir -p $(SIM_CHECKS)/$@
	@python3 tests/scan/chains.py caf_slice $(SIM_SLICE_NETLIST) --plusargs $(SIM_CHECKS)/$@/chains.args
	$(call sim_check_run,$@,scan_shift_tb,$(SIM_SLICE_NETLIST) tests/scan/scan_shift_tb.sv,$$(cat $(SIM_CHECKS)/$@/chains.args),SCAN PASS)

scan-check-top:
	$(call sim_need_files,$(SIM_SLICE_NETLIST) $(SIM_TOP_NETLIST))
	@mkdir -p $(SIM_CHECKS)/$@
	@python3 tests/scan/chains.py kluang_caf $(SIM_TOP_NETLIST) $(SIM_SLICE_NETLIST) --plusargs $(SIM_CHECKS)/$@/chains.args
	$(call sim_check_run,$@,scan_shift_tb,+define+TOP_LEVEL $(SIM_SLICE_NETLIST) $(SIM_TOP_NETLIST) tests/scan/scan_shift_tb.sv,$$(cat $(SIM_CHECKS)/$@/chains.args),SCAN PASS)

# MBIST of all SRAMs through the TAP, the top with the slices' netlists
mbist-check:
	$(call sim_need_files,$(SIM_SLICE_NETLIST) $(SIM_TOP_NETLIST))
	$(call sim_check_run,$@,mbist_tb,$(SIM_SLICE_NETLIST) $(SIM_TOP_NETLIST) tests/gate/mbist_tb.sv,,MBIST PASS)

# no unknown control output after the shortest resets, from an unknown start
reset-check-rtl:
	$(call sim_need_files,$(SIM_TOP_RTL))
	$(call sim_check_run,$@,reset_x_tb,$(SIM_TOP_RTL) tests/gate/reset_x_tb.sv,,RESET X PASS)

reset-check-top:
	$(call sim_need_files,$(SIM_SLICE_NETLIST) $(SIM_TOP_NETLIST))
	$(call sim_check_run,$@,reset_x_tb,$(SIM_SLICE_NETLIST) $(SIM_TOP_NETLIST) tests/gate/reset_x_tb.sv,,RESET X PASS)
