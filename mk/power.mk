# power of one routed slice over one pass of the workload, from a replay of
# slice 0's ports with the typical corner's delays and from one without delays
include tools/sim.mk

TIMED_BUILD ?= build
TIMED_OUT ?= build/timed_power
TIMED_PASS ?= 12
TIMED_PERIOD := 6.666
TIMED_SCOPE := u_slice0
TIMED_UNITS := 'lanes=g_lane[*].u_mac_lane' 'rotator=u_doppler_rot'

# The slice's inputs come from registers of the top, balanced with the
# slice's own: 0.78 ns of mean register arrival in the slice at the typical
# corner and about 0.3 ns from clock to output.
TIMED_INPUT_DELAY ?= 1.1

TIMED_LAYOUT := $(TIMED_BUILD)/caf_slice
TIMED_NETLIST ?= $(TIMED_LAYOUT)/final.v

# the sign-off run's typical extraction where there is one, else the flow's own
TIMED_SPEF ?= $(or $(wildcard $(TIMED_BUILD)/signoff/caf_slice/parasitics/typ_1p20V_25C.spef),$(TIMED_LAYOUT)/final_typ.spef)

TIMED_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SLICE_MACROS:%=$(SRAM_KIT)/lib/%_typ_1p20V_25C.lib)
TIMED_MODELS := $(SIM_CELL_MODELS)/sg13g2_udp.v $(SIM_CELL_MODELS)/sg13g2_stdcell.v \
  $(SLICE_MACROS:%=$(SIM_SRAM_MODELS)/%.v) $(SIM_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# the bench with a monitor bound into every slice, and the workload's stimulus of one
TIMED_BENCH := $(BENCH_DIR)/power
TIMED_BENCH_EXE := $(TIMED_BENCH)/verilator/Vkluang_caf_tb
TIMED_STIMULUS := $(TIMED_BENCH)/workload.stimulus

$(TIMED_BENCH_EXE): $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) $(BENCH_PROBES) tests/power/slice_stimulus.sv
	@mkdir -p $(TIMED_BENCH)
	@start=$$(date +%s.%N); \
	  $(call bench_verilate,$(TIMED_BENCH),$(BENCH_RTL) tests/power/slice_stimulus.sv) || exit 1; \
	  printf 'bench built in %.1f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc)

$(TIMED_STIMULUS): $(TIMED_BENCH_EXE)
	@start=$$(date +%s.%N); \
	  $(TIMED_BENCH_EXE) +test=workload +period_ns=$(TIMED_PERIOD) +stimulus_scope=$(TIMED_SCOPE) +stimulus_file=$@.new \
	    > $(TIMED_BENCH)/workload.log 2>&1 || { tail -5 $(TIMED_BENCH)/workload.log; exit 1; }; \
	  printf 'workload recorded in %.1f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc)
	@grep -q '^BENCH PASS' $(TIMED_BENCH)/workload.log || { echo "$@: the workload run did not pass"; exit 1; }
	@grep '^FIGURE\|^STIMULUS' $(TIMED_BENCH)/workload.log
	@mv $@.new $@

# each step's wall time goes to the run's list
TIMED_START = start=$$(date +%s.%N)
TIMED_LAP = printf '%-26s %7.1f s\n' $(1) $$(echo "$$(date +%s.%N) - $$start" | bc) >> $(TIMED_OUT)/times.txt

TIMED_REPLAY_ARGS = +stimulus=$(TIMED_OUT)/replay.stimulus $$(cat $(TIMED_OUT)/window.args) +input_delay_ns=$(TIMED_INPUT_DELAY)

# one replay, zero or timed, which must match the recorded outputs in the window
define timed_replay
	@$(TIMED_START); \
	  $(if $(filter timed,$(1)),$(call REPLAY_SIM_TIMED,$(TIMED_OUT)/files.f,$(TIMED_OUT)/typ.sdf,$(TIMED_OUT)/timed.checks,$(TIMED_REPLAY_ARGS) +vcd=$(TIMED_OUT)/timed.raw.vcd),$(call REPLAY_SIM_ZERO,$(TIMED_OUT)/files.f,$(TIMED_REPLAY_ARGS) +vcd=$(TIMED_OUT)/zero.raw.vcd)) \
	    > $(TIMED_OUT)/replay_$(1).log 2>&1; status=$$?; \
	  $(call TIMED_LAP,"replay $(1)"); \
	  grep '^replay\|^dump\|^MISMATCH\|REPLAY' $(TIMED_OUT)/replay_$(1).log; \
	  if [ $$status -ne 0 ] || ! grep -q '^REPLAY PASS' $(TIMED_OUT)/replay_$(1).log; then echo "timed-power: the $(1) replay failed"; exit 1; fi
endef

# power of one dump: timer (router or openroad), delays
define timed_power
	@$(TIMED_START); \
	  DEF=$(TIMED_LAYOUT)/final.def SPEF=$(TIMED_SPEF) MACROS="$(SLICE_MACROS)" PERIOD=$(TIMED_PERIOD) \
	  VCD=$(TIMED_OUT)/$(2).vcd SCOPE=slice_replay_tb/dut OUT=$(TIMED_OUT)/$(1)_$(2) \
	  $(if $(filter openroad,$(1)),$(OPENROAD),$(PNR)) scripts/power/power.tcl > $(TIMED_OUT)/$(1)_$(2).log 2>&1 \
	    || { tail -5 $(TIMED_OUT)/$(1)_$(2).log; exit 1; }; \
	  $(call TIMED_LAP,"power $(2) $(1)")
endef

TIMED_SHIFT ?= 0

timed-power: $(TIMED_STIMULUS)
	@for file in $(TIMED_LAYOUT)/final.def $(TIMED_NETLIST) $(TIMED_SPEF) $(TIMED_LIBS) $(TIMED_MODELS); do \
	  test -f $$file || { echo "timed-power: $$file not found"; exit 1; }; done
	@mkdir -p $(TIMED_OUT)
	@rm -f $(TIMED_OUT)/times.txt $(TIMED_OUT)/*.vcd $(TIMED_OUT)/*.checks $(TIMED_OUT)/*.groups $(TIMED_OUT)/*.instances $(TIMED_OUT)/*.annotation $(TIMED_OUT)/table_*.rst
	@echo "timed-power: netlist $(TIMED_NETLIST), parasitics $(TIMED_SPEF), inputs $(TIMED_INPUT_DELAY) ns after the edge"

	@$(TIMED_START); \
	  python3 scripts/power/pass_window.py $(TIMED_STIMULUS) $(TIMED_BENCH)/workload.log --pass-number $(TIMED_PASS) \
	    --period $(TIMED_PERIOD) --replay $(TIMED_OUT)/replay.stimulus --plusargs $(TIMED_OUT)/window.args \
	    --window $(TIMED_OUT)/window.txt --shift $(TIMED_SHIFT) && \
	  $(call TIMED_LAP,"pass window")

	@$(TIMED_START); \
	  DEF=$(TIMED_LAYOUT)/final.def SPEF=$(TIMED_SPEF) MACROS="$(SLICE_MACROS)" PERIOD=$(TIMED_PERIOD) SDF=$(TIMED_OUT)/typ.sdf \
	    $(PNR) scripts/power/sdf.tcl > $(TIMED_OUT)/sdf.log 2>&1 || { tail -5 $(TIMED_OUT)/sdf.log; exit 1; }; \
	  $(call TIMED_LAP,"sdf")

	@printf '%s\n' $(TIMED_MODELS) $(TIMED_NETLIST) tests/power/slice_replay_tb.sv > $(TIMED_OUT)/files.f
	$(call timed_replay,zero)
	$(call timed_replay,timed)
	@test -f $(TIMED_OUT)/timed.checks || { echo "timed-power: no timing-check report of the timed replay"; exit 1; }
	@violations=$(call REPLAY_VIOLATIONS,$(TIMED_OUT)/timed.checks); \
	  echo "timing-check violations in the timed replay: $$violations"; \
	  test "$$violations" -eq 0 || { head -5 $(TIMED_OUT)/timed.checks; exit 1; }

	@$(TIMED_START); cycles=$$(awk '$$1 == "cycles" { print $$2 }' $(TIMED_OUT)/window.txt); \
	  for delays in zero timed; do \
	    python3 scripts/power/vcd_scopes.py $(TIMED_OUT)/$$delays.raw.vcd $(TIMED_OUT)/$$delays.vcd --cycles $$cycles --delays $$delays || exit 1; \
	    rm $(TIMED_OUT)/$$delays.raw.vcd; \
	  done; \
	  $(call TIMED_LAP,"dump names")

	$(call timed_power,router,zero)
	$(call timed_power,router,timed)
	$(call timed_power,openroad,zero)
	$(call timed_power,openroad,timed)

	@for timer in router openroad; do \
	  python3 scripts/power/power_table.py --netlist $(TIMED_NETLIST) --liberty $(TIMED_LIBS) \
	    --zero $(TIMED_OUT)/$${timer}_zero --timed $(TIMED_OUT)/$${timer}_timed $(TIMED_UNITS:%=--unit %) \
	    --table $(TIMED_OUT)/table_$$timer.rst --units-out $(TIMED_OUT)/units_$$timer.txt > /dev/null || exit 1; \
	done
	@cat $(TIMED_OUT)/window.txt
	@echo "power of the pass in the router's timer"; cat $(TIMED_OUT)/table_router.rst
	@echo "the same activity in OpenROAD"; cat $(TIMED_OUT)/table_openroad.rst
	@cat $(TIMED_OUT)/times.txt

# The replay must also be seen to fail, on the inputs made one cycle late and
# on a copy of the netlist with one NAND gate made an AND. Each run must stop
# at its replay with mismatches.
TIMED_CHECK := $(TIMED_OUT)_check

timed-power-check: $(TIMED_STIMULUS) $(TIMED_NETLIST) scripts/swap_gate.py
	@mkdir -p $(TIMED_CHECK)
	python3 scripts/swap_gate.py $(TIMED_NETLIST) $(TIMED_CHECK)/final_mutant.v
	@status=0; for case in shifted mutant; do \
	  if [ $$case = shifted ]; then options="TIMED_SHIFT=1"; else options="TIMED_NETLIST=$(TIMED_CHECK)/final_mutant.v"; fi; \
	  $(MAKE) --no-print-directory timed-power $$options TIMED_OUT=$(TIMED_CHECK)/$$case > $(TIMED_CHECK)/$$case.log 2>&1; result=$$?; \
	  grep -m 3 '^MISMATCH\|REPLAY FAIL' $(TIMED_CHECK)/$$case.log; \
	  if [ $$result -eq 0 ] || ! grep -q 'REPLAY FAIL' $(TIMED_CHECK)/$$case.log; then \
	    echo "timed-power-check: the $$case replay did not fail"; status=1; \
	  else echo "timed-power-check: the $$case replay failed, as it must"; fi; \
	done; exit $$status

.PHONY: timed-power timed-power-check
