# the collide run with tests/collide's monitor bound into the top, at every grade
COLLIDE_MONITOR := tests/collide/collide_monitor.sv
COLLIDE_DIR := $(BENCH_DIR)/collide
COLLIDE_EXE := $(COLLIDE_DIR)/verilator/Vkluang_caf_tb

$(COLLIDE_EXE): $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) $(BENCH_PROBES) $(COLLIDE_MONITOR)
	@mkdir -p $(COLLIDE_DIR)
	$(call bench_verilate,$(COLLIDE_DIR),$(BENCH_RTL) $(COLLIDE_MONITOR))

# $(1) command that takes the plusargs, $(2) log folder. A grade fails without
# BENCH PASS, with an error or assertion in its log, without a margin line, or
# with a margin that is negative or missing.
define collide_margin
mkdir -p $(2); status=0; for period in $(BENCH_GRADES); do \
  log=$(2)/collide.$$period.log; \
  $(1) +test=collide +period_ns=$$period > $$log 2>&1; \
  result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
  printf 'collide at %s ns: %s\n' $$period "$${result:-no verdict}"; \
  grep -m 3 -E '^MISMATCH|%Error|Assertion failed' $$log; \
  grep '^COLLIDE MARGIN' $$log; \
  { grep -q '^BENCH PASS' $$log && ! grep -q -E '^BENCH FAIL|%Error|Assertion failed' $$log; } || status=1; \
  awk '/^COLLIDE MARGIN/ { lines++; if ($$5 != "refused" || $$7 != "accepted" || $$9 != "read" \
         || $$6 !~ /^[0-9]+$$/ || $$8 !~ /^[0-9]+$$/ || $$10 !~ /^[0-9]+$$/) bad++ } \
       END { if (!lines) print "no margin line"; else if (bad) print bad " margin line(s) negative or incomplete"; exit !lines || bad }' $$log \
    || status=1; \
done; exit $$status
endef

# As one of the own simulation checks of make signoff, the run's summary goes
# to $(SIM_CHECKS)/collide-margin with the sources that it read, and ends with
# one verdict line.
COLLIDE_CHECK := $(SIM_CHECKS)/collide-margin

collide-margin: $(COLLIDE_EXE)
	@mkdir -p $(COLLIDE_CHECK)
	@printf '%s\n' $(BENCH_RTL) $(COLLIDE_MONITOR) > $(COLLIDE_CHECK)/files.f
	@( $(call collide_margin,$(COLLIDE_EXE),$(COLLIDE_DIR)/logs) ) > $(COLLIDE_CHECK)/sim.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "COLLIDE MARGIN PASS: grades $(BENCH_GRADES) ns" >> $(COLLIDE_CHECK)/sim.log; \
	else echo "COLLIDE MARGIN FAIL: see $(COLLIDE_DIR)/logs" >> $(COLLIDE_CHECK)/sim.log; fi; \
	cat $(COLLIDE_CHECK)/sim.log; exit $$status

# the same runs in the four-state simulator
COLLIDE_FOUR_STATE := $(COLLIDE_DIR)/four_state

collide-margin-four-state: $(BENCH_DIR)/files.f
	@mkdir -p $(COLLIDE_FOUR_STATE)
	@{ cat $(BENCH_DIR)/files.f; echo $(COLLIDE_MONITOR); } > $(COLLIDE_FOUR_STATE)/files.f
	@$(call collide_margin,$(call BENCH_SIM,$(COLLIDE_FOUR_STATE)/files.f,),$(COLLIDE_FOUR_STATE))

# The margin run must fail on a copy of the sources where RUN_BUSY falls as the
# peaks start, each grade with a negative margin or the bench's own failure,
# and it must fail on the bench without the monitor.
COLLIDE_WRONG_PATCH := tests/collide/busy_ends_at_peak.patch
COLLIDE_WRONG_DIR := $(COLLIDE_DIR)/wrong_design
COLLIDE_WRONG_EXE := $(COLLIDE_WRONG_DIR)/verilator/Vkluang_caf_tb

$(COLLIDE_WRONG_EXE): $(COLLIDE_WRONG_PATCH) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) $(BENCH_PROBES) $(COLLIDE_MONITOR)
	rm -rf $(COLLIDE_WRONG_DIR)
	mkdir -p $(COLLIDE_WRONG_DIR)
	cp -r rtl $(COLLIDE_WRONG_DIR)/
	patch -p1 -s -d $(COLLIDE_WRONG_DIR) < $(COLLIDE_WRONG_PATCH)
	$(call bench_verilate,$(COLLIDE_WRONG_DIR),$(addprefix $(COLLIDE_WRONG_DIR)/,$(BENCH_RTL)) $(COLLIDE_MONITOR))

collide-margin-check: $(COLLIDE_WRONG_EXE) $(BENCH_EXE)
	@status=0; \
	if ( $(call collide_margin,$(COLLIDE_WRONG_EXE),$(COLLIDE_WRONG_DIR)/logs) ); then \
	  echo "collide-margin-check: the wrong design passed"; status=1; fi; \
	for period in $(BENCH_GRADES); do \
	  log=$(COLLIDE_WRONG_DIR)/logs/collide.$$period.log; \
	  if grep -q -E '^COLLIDE MARGIN .* -[0-9]+ ' $$log || grep -q '^BENCH FAIL' $$log; then \
	    echo "collide-margin-check: the wrong design failed at $$period ns, as it must"; \
	  else echo "collide-margin-check: the wrong design at $$period ns shows no negative margin and no bench failure"; status=1; fi; \
	done; \
	if ( $(call collide_margin,$(BENCH_EXE),$(COLLIDE_DIR)/no_monitor) ); then \
	  echo "collide-margin-check: the bench without the monitor passed"; status=1; \
	elif grep -q '^COLLIDE MARGIN' $(COLLIDE_DIR)/no_monitor/*.log; then \
	  echo "collide-margin-check: margin lines without the monitor"; status=1; \
	else echo "collide-margin-check: the bench without the monitor failed, as it must"; fi; \
	exit $$status

.PHONY: collide-margin collide-margin-four-state collide-margin-check
