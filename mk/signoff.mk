# full sign-off: both levels from the sources to GDS, the equivalence of each
# level's final netlist and the sign-off command at each level, then the
# project's own checks; every step runs, and the target fails at the end if
# any of them failed. SIGNOFF_RUN_FLAGS passes flags to each sign-off run
# (--release for a release build); build/signoff/times.log holds each step's
# start, wall time and exit status.
SIGNOFF_FULL_JOBS ?= 8
SIGNOFF_RUN_FLAGS ?=
SIGNOFF_TIMES := build/signoff/times.log

signoff-%:
	@mkdir -p build/signoff
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_FULL_JOBS) $(SIGNOFF_RUN_FLAGS) | tee build/signoff_$*.log
	@tail -1 build/signoff_$*.log | grep -q '^SIGNOFF PASS'

# $(call signoff_step,NAME,TARGETS): make TARGETS, note the time, and list
# NAME as failed if make fails
signoff_step = start=$$(date +%s); echo "step $(1) start $$(date -u +%H:%M:%S)" >> $(SIGNOFF_TIMES); \
  $(MAKE) $(2); status=$$?; \
  echo "step $(1) end $$(date -u +%H:%M:%S) seconds $$(( $$(date +%s) - start )) exit $$status" >> $(SIGNOFF_TIMES); \
  [ $$status -eq 0 ] || echo $(1) >> build/signoff/failed

signoff:
	@mkdir -p build/signoff; rm -f build/signoff/failed; echo "signoff at $$(git rev-parse --short HEAD) flags '$(SIGNOFF_RUN_FLAGS)'" > $(SIGNOFF_TIMES)
	@$(call signoff_step,slice-layout,slice)
	@$(call signoff_step,slice-equivalence,slice-equivalence-final)
	@$(call signoff_step,caf_slice,signoff-caf_slice)
	@$(call signoff_step,top-layout,top)
	@$(call signoff_step,top-equivalence,top-equivalence-final)
	@$(call signoff_step,kluang_caf,signoff-kluang_caf)
	@$(call signoff_step,own-checks,own-checks)
	@$(call signoff_step,own-sim-checks,own-sim-checks)
	@cat $(SIGNOFF_TIMES)
	@if [ -s build/signoff/failed ]; then echo "signoff: failed steps:"; cat build/signoff/failed; exit 1; fi
	@echo "signoff: every level and check passed"

.PHONY: signoff
