# simulator of the testbench runs: compile and run in one call, four-state
BENCH_SIM = poppy sim -f $(1) --top kluang_caf_tb --threads 3 $(2)

# four-state runs of the scan, MBIST and reset checks, with the kit's cell models and no timing
CHECK_SIM = poppy sim -f $(1) --top $(2) --threads 3 -nospecify $(3)
