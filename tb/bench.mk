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
BENCH_RUNS := workload align geometry peaks resets reset_sweep mbist fifo_full collide abort_capture abort_end abort_batch
BENCH_EXE := $(BENCH_DIR)/verilator/Vkluang_caf_tb

.PHONY: bench bench-build bench-four-state $(addprefix bench-,$(BENCH_RUNS))

$(BENCH_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' +define+FUNCTIONAL $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

bench-build: $(BENCH_EXE)

$(BENCH_EXE): $(BENCH_DIR)/files.f $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES)
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module kluang_caf_tb -Mdir $(BENCH_DIR)/verilator \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/verilator.log 2>&1 \
	  || (grep -m 20 %Error $(BENCH_DIR)/verilator.log; exit 1)

# one run: its log must end in BENCH PASS
define bench_run
start=$$(date +%s.%N); $(BENCH_EXE) +test=$(1) > $(BENCH_DIR)/logs/$(1).log 2>&1; \
  end=$$(date +%s.%N); \
  result=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/logs/$(1).log | tail -1); \
  printf '%-12s %6.1f s  %s\n' $(1) $$(echo "$$end - $$start" | bc) "$${result:-no verdict}"; \
  grep -q '^BENCH PASS' $(BENCH_DIR)/logs/$(1).log && ! grep -q -E '^BENCH FAIL|%Error|Assertion failed' $(BENCH_DIR)/logs/$(1).log
endef

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_EXE)
	@mkdir -p $(BENCH_DIR)/logs
	@$(call bench_run,$*)

bench: $(BENCH_EXE)
	@mkdir -p $(BENCH_DIR)/logs
	@status=0; for run in $(BENCH_RUNS); do { $(call bench_run,$$run); } || status=1; done; exit $$status

bench-four-state: $(BENCH_DIR)/files.f
	@mkdir -p $(BENCH_DIR)/logs
	@status=0; for run in $(BENCH_RUNS); do \
	  $(call BENCH_SIM,$(BENCH_DIR)/files.f,+test=$$run) > $(BENCH_DIR)/logs/$$run.four_state.log 2>&1 || status=1; \
	  printf '%-12s %s\n' $$run "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/logs/$$run.four_state.log | tail -1)"; \
	  grep -q '^BENCH PASS' $(BENCH_DIR)/logs/$$run.four_state.log || status=1; \
	done; exit $$status

FORCE:
