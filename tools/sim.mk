# simulator of the testbench runs: compile and run in one call, four-state
BENCH_SIM = poppy sim -f $(1) --top kluang_caf_tb --threads 3 $(2)

# four-state runs of the scan, MBIST and reset checks, with the kit's cell models and no timing
CHECK_SIM = poppy sim -f $(1) --top $(2) --threads 3 -nospecify $(3)

# gate-level replay of a recorded slice stimulus (tests/power): the timed run
# annotates the SDF on the netlist's instance and lists each timing-check
# violation in a report, one a line under a header; the other has no delays
REPLAY_SIM_TIMED = poppy sim -f $(1) --top slice_replay_tb --threads 2 -sdf typ:slice_replay_tb.dut=$(2) -tchk_report $(3) $(4)
REPLAY_SIM_ZERO = poppy sim -f $(1) --top slice_replay_tb --threads 2 -nospecify $(2)
REPLAY_VIOLATIONS = $$(tail -n +2 $(1) | grep -c .)

# the same for the top's recorded pins, with the slices inside it as RTL,
# which the timed run times at their pins from the SDF's slice entries
REPLAY_TOP_SIM_TIMED = poppy sim -f $(1) --top top_replay_tb --threads 2 -sdf typ:top_replay_tb.dut=$(2) -tchk_report $(3) $(4)
REPLAY_TOP_SIM_ZERO = poppy sim -f $(1) --top top_replay_tb --threads 2 -nospecify $(2)
# the rows of a timing-check report from $(2) ps on, as instance and check
REPLAY_VIOLATION_ROWS = tail -n +2 $(1) | awk -F'\t' -v from=$(2) '$$1 >= from { print $$2 "\t" $$4 }'
