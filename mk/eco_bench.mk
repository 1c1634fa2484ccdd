# testbench of Release 1.2, built from the patched copy of the sources
ECO_BENCH_DIR := build/eco/bench
ECO_BENCH_RUNS := $(BENCH_RUNS) abort_capture abort_end abort_batch
ECO_BENCH_EXE := $(ECO_BENCH_DIR)/verilator/Vkluang_caf_tb

.PHONY: eco-bench eco-bench-build eco-bench-four-state $(addprefix eco-bench-,$(ECO_BENCH_RUNS))

# the copy's file names are known only once the patches are applied
$(ECO_BENCH_DIR)/files.f: $(ECO_SRC)/applied
	@mkdir -p $(@D)
	@printf '%s\n' +define+FUNCTIONAL $(BENCH_MODELS) $(ECO_SRC)/rtl/common/*.sv $(ECO_SRC)/rtl/slice/*.sv \
	  $(ECO_SRC)/rtl/top/*.sv $(addprefix $(ECO_SRC)/,$(BENCH_FILES)) > $@

eco-bench-build: $(ECO_BENCH_EXE)

$(ECO_BENCH_EXE): $(ECO_BENCH_DIR)/files.f
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module kluang_caf_tb -Mdir $(ECO_BENCH_DIR)/verilator -f $< > $(ECO_BENCH_DIR)/verilator.log 2>&1 \
	  || (grep -m 20 %Error $(ECO_BENCH_DIR)/verilator.log; exit 1)

# one run: its log must end in BENCH PASS
define eco_bench_run
start=$$(date +%s.%N); $(ECO_BENCH_EXE) +test=$(1) > $(ECO_BENCH_DIR)/logs/$(1).log 2>&1; \
  end=$$(date +%s.%N); \
  result=$$(grep -E '^BENCH (PASS|FAIL)' $(ECO_BENCH_DIR)/logs/$(1).log | tail -1); \
  printf '%-14s %6.1f s  %s\n' $(1) $$(echo "$$end - $$start" | bc) "$${result:-no verdict}"; \
  grep -q '^BENCH PASS' $(ECO_BENCH_DIR)/logs/$(1).log && ! grep -q -E '^BENCH FAIL|%Error|Assertion failed' $(ECO_BENCH_DIR)/logs/$(1).log
endef

$(addprefix eco-bench-,$(ECO_BENCH_RUNS)): eco-bench-%: $(ECO_BENCH_EXE)
	@mkdir -p $(ECO_BENCH_DIR)/logs
	@$(call eco_bench_run,$*)

eco-bench: $(ECO_BENCH_EXE)
	@mkdir -p $(ECO_BENCH_DIR)/logs
	@status=0; for run in $(ECO_BENCH_RUNS); do { $(call eco_bench_run,$$run); } || status=1; done; exit $$status

eco-bench-four-state: $(ECO_BENCH_DIR)/files.f
	@mkdir -p $(ECO_BENCH_DIR)/logs
	@status=0; for run in $(ECO_BENCH_RUNS); do \
	  $(call BENCH_SIM,$(ECO_BENCH_DIR)/files.f,+test=$$run) > $(ECO_BENCH_DIR)/logs/$$run.four_state.log 2>&1 || status=1; \
	  printf '%-14s %s\n' $$run "$$(grep -E '^BENCH (PASS|FAIL)' $(ECO_BENCH_DIR)/logs/$$run.four_state.log | tail -1)"; \
	  grep -q '^BENCH PASS' $(ECO_BENCH_DIR)/logs/$$run.four_state.log || status=1; \
	done; exit $$status
