# simulator of the testbench runs: compile and run in one call, four-state
BENCH_SIM = poppy sim -f $(1) --top kluang_caf_tb --threads 3 $(2)
