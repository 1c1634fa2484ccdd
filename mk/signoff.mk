# full sign-off: both levels from the sources to GDS, the equivalence of each
# level's final netlist and the sign-off command at each level, then the
# project's own checks; every step runs, and the target fails at the end if
# any of them failed
SIGNOFF_FULL_JOBS ?= 8

signoff-%:
	@mkdir -p build/signoff
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_FULL_JOBS) | tee build/signoff_$*.log
	@tail -1 build/signoff_$*.log | grep -q '^SIGNOFF PASS'

signoff:
	@mkdir -p build/signoff; rm -f build/signoff/failed
	$(MAKE) slice || echo slice-layout >> build/signoff/failed
	$(MAKE) slice-equivalence-final || echo slice-equivalence >> build/signoff/failed
	$(MAKE) signoff-caf_slice || echo caf_slice >> build/signoff/failed
	$(MAKE) top || echo top-layout >> build/signoff/failed
	$(MAKE) top-equivalence-final || echo top-equivalence >> build/signoff/failed
	$(MAKE) signoff-kluang_caf || echo kluang_caf >> build/signoff/failed
	$(MAKE) own-checks || echo own-checks >> build/signoff/failed
	$(MAKE) own-sim-checks || echo own-sim-checks >> build/signoff/failed
	@if [ -s build/signoff/failed ]; then echo "signoff: failed steps:"; cat build/signoff/failed; exit 1; fi
	@echo "signoff: every level and check passed"

.PHONY: signoff
