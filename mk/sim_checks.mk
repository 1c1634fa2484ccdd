# scan shift, MBIST and reset checks on the final netlists, outside the sign-off command
include tools/sim.mk

# the layouts and sources under test, the final ones unless given
SIM_CHECKS ?= build/simchecks
LAYOUT_caf_slice ?= $(SLICE)
LAYOUT_kluang_caf ?= $(TOP)
SIM_SLICE_NETLIST ?= $(LAYOUT_caf_slice)/final.v
SIM_TOP_NETLIST ?= $(LAYOUT_kluang_caf)/final.v
SIM_SOURCE_DIR ?=

# clk_core period of the MBIST and abort runs in ns; left empty, each bench takes 6.666 ns
SIM_PERIOD :=
SIM_PERIOD_ARG := $(if $(SIM_PERIOD),+period_ns=$(SIM_PERIOD))

# the write order at the pins of every slice instance
SIM_WRITE_ORDER := tests/gate/slice_write_order.sv

SIM_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_CHECK_MODELS := $(SIM_CELL_MODELS)/sg13g2_udp.v $(SIM_CELL_MODELS)/sg13g2_stdcell.v \
  $(SIM_SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SIM_SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(SIM_SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(SIM_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SIM_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SIM_TOP_RTL := $(addprefix $(SIM_SOURCE_DIR:%=%/),$(call design_files,kluang_caf,$(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv) $(wildcard rtl/slice/*.sv)))

OWN_SIM_CHECKS := scan-check-slice scan-check-top mbist-check mbist-faults reset-check-rtl reset-check-top abort-check power-shift-check collide-margin bench-added bench-added-check

.PHONY: own-sim-checks $(OWN_SIM_CHECKS) abort-check-wrong-design wrong-design-checks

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
	$(call sim_check_run,$@,scan_shift_tb,$(SIM_SLICE_NETLIST) $(SIM_WRITE_ORDER) tests/scan/scan_shift_tb.sv,$$(cat $(SIM_CHECKS)/$@/chains.args),SCAN PASS)

scan-check-top:
	$(call sim_need_files,$(SIM_SLICE_NETLIST) $(SIM_TOP_NETLIST))
	@mkdir -p $(SIM_CHECKS)/$@
	@python3 tests/scan/chains.py kluang_caf $(SIM_TOP_NETLIST) $(SIM_SLICE_NETLIST) --plusargs $(SIM_CHECKS)/$@/chains.args
	$(call sim_check_run,$@,scan_shift_tb,+define+TOP_LEVEL $(SIM_SLICE_NETLIST) $(SIM_TOP_NETLIST) $(SIM_WRITE_ORDER) tests/scan/scan_shift_tb.sv,$$(cat $(SIM_CHECKS)/$@/chains.args),SCAN PASS)

# MBIST of all SRAMs through the TAP, the top with the slices' netlists
mbist-check:
	$(call sim_need_files,$(SIM_SLICE_NETLIST) $(SIM_TOP_NETLIST))
	$(call sim_check_run,$@,mbist_tb,$(SIM_SLICE_NETLIST) $(SIM_TOP_NETLIST) $(SIM_WRITE_ORDER) tests/gate/mbist_tb.sv,$(SIM_PERIOD_ARG),MBIST PASS)

# MBIST through the TAP with one stuck macro pin per run: SRAM, pin, bit, stuck value
MBIST_FAULTS := 0-A_DOUT-5-0 0-A_DOUT-30-1 0-A_BIST_ADDR-3-1 \
  1-B_DOUT-0-1 2-B_DOUT-17-0 1-B_BIST_ADDR-8-0 2-B_BIST_ADDR-2-1 \
  4-A_DOUT-40-1 5-A_DOUT-63-1 7-A_DOUT-12-0 10-A_BIST_ADDR-0-0
MBIST_FAULT_DIR := $(SIM_CHECKS)/mbist-faults

# one fault run: folder, fault and options of the reference script
define mbist_fault_run
	mkdir -p $(MBIST_FAULT_DIR)/$(1); \
	python3 tests/gate/march_faults.py $(2) --top-netlist $(SIM_TOP_NETLIST) --slice-netlist $(SIM_SLICE_NETLIST) \
	  --args $(MBIST_FAULT_DIR)/$(1)/fault.args > $(MBIST_FAULT_DIR)/$(1)/reference.log || exit 1; \
	cat $(MBIST_FAULT_DIR)/$(1)/reference.log; \
	printf '%s\n' +define+FUNCTIONAL $(SIM_CHECK_MODELS) $(SIM_SLICE_NETLIST) $(SIM_TOP_NETLIST) \
	  $(SIM_WRITE_ORDER) tests/gate/mbist_tb.sv > $(MBIST_FAULT_DIR)/$(1)/files.f; \
	start=$$(date +%s.%N); \
	$(call CHECK_SIM,$(MBIST_FAULT_DIR)/$(1)/files.f,mbist_tb,$$(cat $(MBIST_FAULT_DIR)/$(1)/fault.args) $(SIM_PERIOD_ARG)) \
	  > $(MBIST_FAULT_DIR)/$(1)/sim.log 2>&1; status=$$?; \
	end=$$(date +%s.%N); \
	sram=$$(sed -n 's/^+fault_sram=//p' $(MBIST_FAULT_DIR)/$(1)/fault.args); \
	grep -e '^FAULT ' -e '^FAIL bits' -e "^SRAM *$$sram " -e '^MISMATCH' -e 'MBIST .*\(PASS\|FAIL\)' \
	  $(MBIST_FAULT_DIR)/$(1)/sim.log; \
	printf '%s: %.1f s\n' $(1) $$(echo "$$end - $$start" | bc)
endef

# every fault must fail its own SRAM alone with the reference signature, and the run must
# also be seen to fail with the fault at the other map SRAM and with a wrong FAIL bit expected
mbist-faults:
	$(call sim_need_files,$(SIM_SLICE_NETLIST) $(SIM_TOP_NETLIST))
	@rm -rf $(MBIST_FAULT_DIR)
	@failed=0; for fault in $(MBIST_FAULTS); do \
	  $(call mbist_fault_run,$$fault,$$fault); \
	  test $$status -eq 0 && grep -q '^MBIST FAULT PASS' $(MBIST_FAULT_DIR)/$$fault/sim.log || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0 || { echo "$@: $$failed of $(words $(MBIST_FAULTS)) fault runs failed"; exit 1; }
	@$(call mbist_fault_run,wrong-instance,1-B_DOUT-0-1 --inject-into 2); \
	  if test $$status -eq 0 || ! grep -q '^MISMATCH FAIL bits' $(MBIST_FAULT_DIR)/wrong-instance/sim.log; then \
	    echo "$@: the fault run passed with the fault at the other map SRAM"; exit 1; fi
	@$(call mbist_fault_run,wrong-fail-bit,7-A_DOUT-12-0 --expect-sram 8); \
	  if test $$status -eq 0 || ! grep -q '^MISMATCH FAIL bits' $(MBIST_FAULT_DIR)/wrong-fail-bit/sim.log; then \
	    echo "$@: the fault run passed with a wrong FAIL bit expected"; exit 1; fi
	@echo "MBIST FAULTS PASS: $(words $(MBIST_FAULTS)) faults, each failing its own SRAM alone, and 2 wrong runs failing"

# no unknown control output after the shortest resets, from an unknown start
reset-check-rtl:
	$(call sim_need_files,$(SIM_TOP_RTL))
	$(call sim_check_run,$@,reset_x_tb,$(SIM_TOP_RTL) tests/gate/reset_x_tb.sv,,RESET X PASS)

reset-check-top:
	$(call sim_need_files,$(SIM_SLICE_NETLIST) $(SIM_TOP_NETLIST))
	$(call sim_check_run,$@,reset_x_tb,$(SIM_SLICE_NETLIST) $(SIM_TOP_NETLIST) $(SIM_WRITE_ORDER) tests/gate/reset_x_tb.sv,,RESET X PASS)

# POWER_SHIFT written during runs at every cycle of a result's squaring,
# and every map cell checked at the shift held when the run was accepted
power-shift-check:
	$(call sim_need_files,$(SIM_TOP_RTL))
	$(call sim_check_run,$@,power_shift_tb,$(SIM_TOP_RTL) tests/gate/power_shift_tb.sv,,POWER SHIFT PASS)

# a capture stalled with CHAN_EN at 0, ended by CMD.ABORT and timed at the slice pins
# from the decode cycle, then a good capture and a short run
abort-check:
	$(call sim_need_files,$(SIM_SLICE_NETLIST) $(SIM_TOP_NETLIST))
	@mkdir -p $(SIM_CHECKS)/$@
	@python3 tests/gate/decode_flops.py $(SIM_TOP_NETLIST) $(SIM_CHECKS)/$@/decode_flops.sv
	$(call sim_check_run,$@,abort_tb,$(SIM_SLICE_NETLIST) $(SIM_TOP_NETLIST) $(SIM_WRITE_ORDER) $(SIM_CHECKS)/$@/decode_flops.sv tests/gate/abort_tb.sv,$(SIM_PERIOD_ARG),ABORT PASS)

# The abort run on a top synthesized from a copy of the sources with a second register on
# the configuration writes, next to the final slice netlist. It must fail on the abort's
# timing at the slice pins and on the write order, each with its own message.
SIM_WRONG_PATCH := tests/cases/config_stage_twice.patch
SIM_WRONG_DIR := $(SIM_CHECKS)/abort-check-wrong-design
SIM_WRONG_SLICE_LIB := $(LAYOUT_caf_slice)/views/caf_slice_slow.lib
SIM_WRONG_TOP := $(SIM_WRONG_DIR)/synth/1_synth.v
SIM_WRONG_MESSAGES := 'MISMATCH .*abort: slice [0-3] got address 3 at +3 cycles' \
  'MISMATCH .*abort: slice [0-3] idle 5 cycles after the decode' \
  'WRITE ORDER FAIL .*delay write in the cycle after cmd_pass'

abort-check-wrong-design:
	$(call sim_need_files,$(SIM_SLICE_NETLIST) $(SIM_WRONG_SLICE_LIB) $(SIM_WRONG_PATCH))
	@rm -rf $(SIM_WRONG_DIR)
	@mkdir -p $(SIM_WRONG_DIR)/synth
	@cp -r rtl $(SIM_WRONG_DIR)/
	@patch -p1 -s -d $(SIM_WRONG_DIR) < $(SIM_WRONG_PATCH)
	@start=$$(date +%s.%N); \
	  SYNTH_OUT=$(SIM_WRONG_DIR)/synth SYNTH_TOP=kluang_caf SYNTH_FILES="$(addprefix $(SIM_WRONG_DIR)/,$(TOP_RTL))" \
	  SYNTH_SDC=$(TOP_SDC) SYNTH_BLOCK_LIBS=$(SIM_WRONG_SLICE_LIB) SYNTH_BLACKBOXES=caf_slice SYNTH_KEEP_HIERARCHY=1 \
	  $(SYNTH) $(SYNTH_SCRIPT) > $(SIM_WRONG_DIR)/synth/1_synth.log 2>&1 || { tail -20 $(SIM_WRONG_DIR)/synth/1_synth.log; exit 1; }; \
	  end=$$(date +%s.%N); printf '$@: top synthesized in %.1f s\n' $$(echo "$$end - $$start" | bc)
	@python3 tests/gate/decode_flops.py $(SIM_WRONG_TOP) $(SIM_WRONG_DIR)/decode_flops.sv
	@printf '%s\n' +define+FUNCTIONAL $(SIM_CHECK_MODELS) $(SIM_SLICE_NETLIST) $(SIM_WRONG_TOP) $(SIM_WRITE_ORDER) \
	  $(SIM_WRONG_DIR)/decode_flops.sv tests/gate/abort_tb.sv > $(SIM_WRONG_DIR)/files.f
	@start=$$(date +%s.%N); \
	  $(call CHECK_SIM,$(SIM_WRONG_DIR)/files.f,abort_tb,$(SIM_PERIOD_ARG)) > $(SIM_WRONG_DIR)/sim.log 2>&1; status=$$?; \
	  end=$$(date +%s.%N); \
	  grep -e '^abort' -e '^run:' -e '^write order' -e '^MISMATCH' -e 'WRITE ORDER FAIL' -e 'ABORT \(PASS\|FAIL\)' $(SIM_WRONG_DIR)/sim.log | head -30; \
	  printf '$@: %.1f s\n' $$(echo "$$end - $$start" | bc); \
	  missing=0; for message in $(SIM_WRONG_MESSAGES); do \
	    grep -q -e "$$message" $(SIM_WRONG_DIR)/sim.log || { echo "$@: no line matches '$$message'"; missing=1; }; \
	  done; \
	  if test $$status -eq 0 || grep -q '^ABORT PASS' $(SIM_WRONG_DIR)/sim.log || test $$missing -ne 0; then \
	    echo "$@: the abort run did not fail as expected on the wrong design"; exit 1; fi
	@echo "ABORT WRONG DESIGN PASS: the abort run failed on the abort timing and the write order"

# the testbench's assertions and the abort run, each seen to fail on its wrong design
wrong-design-checks: bench-assertion-check abort-check-wrong-design
