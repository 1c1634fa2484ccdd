# testbench of kluang_caf, built with Verilator and run by the simulator of tools/sim.mk
include tools/sim.mk

BENCH_DIR := build/tb
BENCH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS := tb/models/sg13g2_slgcp_1.v \
  $(BENCH_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(BENCH_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(BENCH_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(BENCH_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_RTL := $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv) $(wildcard rtl/top/*.sv)
BENCH_FILES := tb/caf_model_pkg.sv tb/kluang_caf_bus.sv tb/caf_bench_pkg.sv tb/kluang_caf_tb.sv

# The runs added after Release 2.2 reach inside the design through these probes,
# which are bound into the testbench by the project's own builds alone. The
# sign-off command builds BENCH_FILES without them and runs the first twelve.
BENCH_PROBES := tests/bench/design_probes.sv
BENCH_ADDED := fabric_reset_exit fabric_reset_reference capture_chan_en flush_mark doppler_row reset_skew \
  capture_time_cycle scan_adc_reset slice_config_reset
BENCH_RUNS := workload align geometry peaks resets reset_sweep mbist fifo_full collide abort_capture abort_end abort_batch \
  $(BENCH_ADDED)
BENCH_EXE := $(BENCH_DIR)/verilator/Vkluang_caf_tb

# clk_core period of every run in ns (make bench BENCH_PERIOD=8.333); left empty,
# the bench takes its own, 6.666 ns. Each grade keeps its logs apart.
BENCH_PERIOD :=
BENCH_GRADES := 6.666 8.333
BENCH_ARGS := $(if $(BENCH_PERIOD),+period_ns=$(BENCH_PERIOD))
BENCH_LOGS := $(BENCH_DIR)/logs/$(or $(BENCH_PERIOD),default)

.PHONY: bench bench-build bench-four-state bench-added bench-added-check bench-wrong-design bench-edge-check bench-assertion-check $(addprefix bench-,$(BENCH_RUNS))

$(BENCH_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' +define+FUNCTIONAL $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) $(BENCH_PROBES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

bench-build: $(BENCH_EXE)

# $(1) folder, $(2) RTL files
define bench_verilate
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module kluang_caf_tb -Mdir $(1)/verilator \
  $(BENCH_MODELS) $(2) $(BENCH_FILES) $(BENCH_PROBES) > $(1)/verilator.log 2>&1 \
  || (grep -m 20 %Error $(1)/verilator.log; exit 1)
endef

$(BENCH_EXE): $(BENCH_DIR)/files.f $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) $(BENCH_PROBES)
	$(call bench_verilate,$(BENCH_DIR),$(BENCH_RTL))

# one run: its log must end in BENCH PASS
define bench_run
start=$$(date +%s.%N); $(BENCH_EXE) +test=$(1) $(BENCH_ARGS) > $(BENCH_LOGS)/$(1).log 2>&1; \
  end=$$(date +%s.%N); \
  result=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_LOGS)/$(1).log | tail -1); \
  printf '%-22s %6.1f s  %s\n' $(1) $$(echo "$$end - $$start" | bc) "$${result:-no verdict}"; \
  grep -q '^BENCH PASS' $(BENCH_LOGS)/$(1).log && ! grep -q -E '^BENCH FAIL|%Error|Assertion failed' $(BENCH_LOGS)/$(1).log
endef

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_EXE)
	@mkdir -p $(BENCH_LOGS)
	@$(call bench_run,$*)

bench: $(BENCH_EXE)
	@mkdir -p $(BENCH_LOGS)
	@status=0; for run in $(BENCH_RUNS); do { $(call bench_run,$$run); } || status=1; done; exit $$status

bench-four-state: $(BENCH_DIR)/files.f
	@mkdir -p $(BENCH_LOGS)
	@status=0; for run in $(BENCH_RUNS); do \
	  $(call BENCH_SIM,$(BENCH_DIR)/files.f,+test=$$run $(BENCH_ARGS)) > $(BENCH_LOGS)/$$run.four_state.log 2>&1 || status=1; \
	  printf '%-22s %s\n' $$run "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_LOGS)/$$run.four_state.log | tail -1)"; \
	  grep -q '^BENCH PASS' $(BENCH_LOGS)/$$run.four_state.log || status=1; \
	done; exit $$status

# the added runs at every grade, in Verilator and in the four-state simulator
BENCH_ADDED_LOGS := $(BENCH_DIR)/logs/added

bench-added: $(BENCH_EXE) $(BENCH_DIR)/files.f
	@mkdir -p $(BENCH_ADDED_LOGS)
	@status=0; for period in $(BENCH_GRADES); do for run in $(BENCH_ADDED); do \
	  log=$(BENCH_ADDED_LOGS)/$$run.$$period; \
	  $(BENCH_EXE) +test=$$run +period_ns=$$period > $$log.verilator.log 2>&1; \
	  $(call BENCH_SIM,$(BENCH_DIR)/files.f,+test=$$run +period_ns=$$period) > $$log.four_state.log 2>&1 || status=1; \
	  for simulator in verilator four_state; do \
	    result=$$(grep -E '^BENCH (PASS|FAIL)' $$log.$$simulator.log | tail -1); \
	    printf '%-22s %s ns  %-10s %s\n' $$run $$period $$simulator "$${result:-no verdict}"; \
	    { grep -q '^BENCH PASS' $$log.$$simulator.log \
	      && ! grep -q -E '^BENCH FAIL|%Error|Assertion failed' $$log.$$simulator.log; } || status=1; \
	  done; \
	done; done; exit $$status

# The six runs written for the defects of Release 2.2, on its RTL taken from git.
# Each case is RUN:PATTERN, the pattern of the mismatch line that the defect
# gives, and every run must end in BENCH FAIL with that line at both grades.
ADDED_RELEASE := 47c9e48
ADDED_CHECK_DIR := $(BENCH_DIR)/release_2_2
ADDED_CHECK_EXE := $(ADDED_CHECK_DIR)/verilator/Vkluang_caf_tb
ADDED_CASES := \
  'fabric_reset_exit:^MISMATCH .* read of CTRL with its address phase on clk_fab edge 3 after rst_fab_n rose: ' \
  'fabric_reset_reference:^MISMATCH .* fabric reset in the reference access of a write .* do not fit the reference' \
  'capture_chan_en:^MISMATCH .* capture across CHAN_EN cleared and set again ended with STATUS ' \
  'flush_mark:^MISMATCH .* capture still busy [0-9]+ instants after an ADC reset' \
  'doppler_row:^MISMATCH .* DOPPLER_START written during row 1: row 2, .* do not fit ' \
  'reset_skew:^MISMATCH .* fabric reset alone after a write of CMD 0x5, acknowledge cleared last: '

$(ADDED_CHECK_EXE): $(BENCH_MODELS) $(BENCH_FILES) $(BENCH_PROBES)
	rm -rf $(ADDED_CHECK_DIR)
	mkdir -p $(ADDED_CHECK_DIR)
	git archive $(ADDED_RELEASE) rtl | tar -x -C $(ADDED_CHECK_DIR)
	$(call bench_verilate,$(ADDED_CHECK_DIR),$(ADDED_CHECK_DIR)/rtl/common/*.sv $(ADDED_CHECK_DIR)/rtl/slice/*.sv $(ADDED_CHECK_DIR)/rtl/top/*.sv)

bench-added-check: $(ADDED_CHECK_EXE)
	@mkdir -p $(ADDED_CHECK_DIR)/logs
	@status=0; for case in $(ADDED_CASES); do \
	  run=$${case%%:*}; pattern=$${case#*:}; \
	  for period in $(BENCH_GRADES); do \
	    log=$(ADDED_CHECK_DIR)/logs/$$run.$$period.log; \
	    $(ADDED_CHECK_EXE) +test=$$run +period_ns=$$period > $$log 2>&1; \
	    result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	    printf '%s at %s ns on %s: %s\n' $$run $$period $(ADDED_RELEASE) "$${result:-no verdict}"; \
	    grep -m 1 -E "$$pattern" $$log || echo "  no line matches $$pattern"; \
	    { grep -q '^BENCH FAIL' $$log && grep -q -E "$$pattern" $$log; } || status=1; \
	  done; \
	done; exit $$status

# One run that must fail, at every grade: $(1) executable, $(2) log folder, $(3) run
# and plusargs, $(4) the pattern of the lines that show the failure. It fails
# unless each log ends in BENCH FAIL with such a line, and prints the first three.
define bench_miss
mkdir -p $(2); status=0; for period in $(BENCH_GRADES); do \
  log=$(2)/$$(echo "$(3)" | tr -c 'a-z0-9_\n' '_').$$period.log; \
  $(1) +test=$(3) +period_ns=$$period > $$log 2>&1; \
  result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
  printf '%s at %s ns: %s\n' "$(3)" $$period "$${result:-no verdict}"; \
  grep -m 3 -E '$(4)' $$log; \
  { grep -q '^BENCH FAIL' $$log && grep -q -E '$(4)' $$log; } || status=1; \
done; exit $$status
endef

# The slice's result word one cycle behind its valid, as an output register added
# for timing without its valid would leave it. Every run listed must fail.
WRONG_PATCH := tests/cases/result_data_late.patch
WRONG_DIR := $(BENCH_DIR)/wrong_design
WRONG_RUNS := workload peaks
WRONG_EXE := $(WRONG_DIR)/verilator/Vkluang_caf_tb

$(WRONG_EXE): $(WRONG_PATCH) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) $(BENCH_PROBES)
	rm -rf $(WRONG_DIR)
	mkdir -p $(WRONG_DIR)
	cp -r rtl $(WRONG_DIR)/
	patch -p1 -s -d $(WRONG_DIR) < $(WRONG_PATCH)
	$(call bench_verilate,$(WRONG_DIR),$(addprefix $(WRONG_DIR)/,$(BENCH_RTL)))

bench-wrong-design: $(WRONG_EXE)
	@status=0; for run in $(WRONG_RUNS); do \
	  ( $(call bench_miss,$(WRONG_EXE),$(WRONG_DIR)/logs,$$run,^MISMATCH) ) || status=1; \
	done; exit $$status

# Copies of the sources with a deliberate bug, each caught by an assertion of the design in
# every batch run at both grades: a second register on the configuration writes
# (delay_with_pass) and a drain that swaps the map buffers before the collection ends
# (no_write_after_swap). Each case is PATCH:ASSERTION.
ASSERTION_CASES := config_stage_twice:delay_with_pass drain_before_collection:no_write_after_swap
ASSERTION_RUNS := workload geometry peaks collide abort_batch
ASSERTION_DIR := $(BENCH_DIR)/assertion_check
ASSERTION_EXES := $(foreach case,$(ASSERTION_CASES),$(ASSERTION_DIR)/$(word 1,$(subst :, ,$(case)))/verilator/Vkluang_caf_tb)

$(ASSERTION_DIR)/%/verilator/Vkluang_caf_tb: tests/cases/%.patch $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) $(BENCH_PROBES)
	rm -rf $(ASSERTION_DIR)/$*
	mkdir -p $(ASSERTION_DIR)/$*
	cp -r rtl $(ASSERTION_DIR)/$*/
	patch -p1 -s -d $(ASSERTION_DIR)/$* < $<
	$(call bench_verilate,$(ASSERTION_DIR)/$*,$(addprefix $(ASSERTION_DIR)/$*/,$(BENCH_RTL)))

# A run stopped by the assertion ends with no verdict, so it must not pass and must name it.
bench-assertion-check: $(ASSERTION_EXES)
	@status=0; for case in $(ASSERTION_CASES); do \
	  patch=$${case%%:*}; assertion=$${case#*:}; mkdir -p $(ASSERTION_DIR)/$$patch/logs; \
	  for run in $(ASSERTION_RUNS); do for period in $(BENCH_GRADES); do \
	    log=$(ASSERTION_DIR)/$$patch/logs/$$run.$$period.log; \
	    $(ASSERTION_DIR)/$$patch/verilator/Vkluang_caf_tb +test=$$run +period_ns=$$period > $$log 2>&1; \
	    caught=$$(grep -m 1 "Assertion failed in .*\.$$assertion" $$log); \
	    printf '%s, %s at %s ns: %s\n' $$patch $$run $$period "$${caught:-not caught}"; \
	    if test -z "$$caught" || grep -q '^BENCH PASS' $$log; then status=1; fi; \
	  done; done; \
	done; exit $$status

# the abort sweeps with clk_fab left as it runs: the edge check must fail
bench-edge-check: $(BENCH_EXE)
	@$(call bench_miss,$(BENCH_EXE),$(BENCH_DIR)/logs/edge_check,abort_capture +sweep_unaligned,lands on core cycle)

FORCE:
