# power of the routed top's own logic over one pass of the workload, from a
# replay of its pins with the typical corner's delays and from one without
include tools/sim.mk

TOP_TIMED_BUILD ?= build
TOP_TIMED_OUT ?= build/timed_power_top
TOP_TIMED_PASS ?= 12
TOP_TIMED_PERIOD := 6.666

# a finished slice run of make timed-power, whose timed figure counts four times
TOP_TIMED_SLICE_OUT ?= build/timed_power

TOP_TIMED_LAYOUT := $(TOP_TIMED_BUILD)/kluang_caf
TOP_TIMED_VIEWS := $(TOP_TIMED_BUILD)/caf_slice/views
TOP_TIMED_NETLIST ?= $(TOP_TIMED_LAYOUT)/final.v
TOP_TIMED_SPEF ?= $(or $(wildcard $(TOP_TIMED_BUILD)/signoff/kluang_caf/parasitics/typ_1p20V_25C.spef),$(TOP_TIMED_LAYOUT)/final_typ.spef)
TOP_TIMED_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
TOP_TIMED_UNITS := 'channelizer=u_channelizer'

TOP_TIMED_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(TOP_TIMED_MACROS:%=$(SRAM_KIT)/lib/%_typ_1p20V_25C.lib) \
  $(TOP_TIMED_VIEWS)/caf_slice_typ.lib
TOP_TIMED_MODELS := $(SIM_CELL_MODELS)/sg13g2_udp.v $(SIM_CELL_MODELS)/sg13g2_stdcell.v \
  $(SIM_SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(TOP_TIMED_MACROS:%=$(SIM_SRAM_MODELS)/%.v) \
  $(SIM_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SIM_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# the slices run as their sources, their clock gates and memory as the kit models
TOP_TIMED_SLICE_RTL := $(SLICE_RTL)

# the bench with monitors at the top's pins and at every slice's ports
TOP_TIMED_BENCH := $(BENCH_DIR)/power_top
TOP_TIMED_BENCH_EXE := $(TOP_TIMED_BENCH)/verilator/Vkluang_caf_tb
TOP_TIMED_RECORD := $(TOP_TIMED_BENCH)/workload.top

$(TOP_TIMED_BENCH_EXE): $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) $(BENCH_PROBES) tests/power/slice_stimulus.sv tests/power/top_stimulus.sv
	@mkdir -p $(TOP_TIMED_BENCH)
	@start=$$(date +%s.%N); \
	  $(call bench_verilate,$(TOP_TIMED_BENCH),$(BENCH_RTL) tests/power/slice_stimulus.sv tests/power/top_stimulus.sv) || exit 1; \
	  printf 'bench built in %.1f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc)

$(TOP_TIMED_RECORD): $(TOP_TIMED_BENCH_EXE)
	@start=$$(date +%s.%N); \
	  $(TOP_TIMED_BENCH_EXE) +test=workload +period_ns=$(TOP_TIMED_PERIOD) '+stimulus_scope=*' +stimulus_file=$(TOP_TIMED_BENCH)/workload.slice \
	    +top_stimulus_file=$@.new > $(TOP_TIMED_BENCH)/workload.log 2>&1 || { tail -5 $(TOP_TIMED_BENCH)/workload.log; exit 1; }; \
	  printf 'workload recorded in %.1f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc)
	@grep -q '^BENCH PASS' $(TOP_TIMED_BENCH)/workload.log || { echo "$@: the workload run did not pass"; exit 1; }
	@grep '^FIGURE\|^STIMULUS' $(TOP_TIMED_BENCH)/workload.log
	@mv $@.new $@

TOP_TIMED_START = start=$$(date +%s.%N)
TOP_TIMED_LAP = printf '%-26s %7.1f s\n' $(1) $$(echo "$$(date +%s.%N) - $$start" | bc) >> $(TOP_TIMED_OUT)/times.txt

TOP_TIMED_REPLAY_ARGS = +events=$(TOP_TIMED_OUT)/replay.events $$(cat $(TOP_TIMED_OUT)/replay.args)

# one replay, zero or timed, which must match the recorded run in the window
define top_timed_replay
	@$(TOP_TIMED_START); \
	  $(if $(filter timed,$(1)),$(call REPLAY_TOP_SIM_TIMED,$(TOP_TIMED_OUT)/files.f,$(TOP_TIMED_OUT)/typ.sdf,$(TOP_TIMED_OUT)/timed.checks,$(TOP_TIMED_REPLAY_ARGS) +vcd=$(TOP_TIMED_OUT)/timed.raw.vcd),$(call REPLAY_TOP_SIM_ZERO,$(TOP_TIMED_OUT)/files.f,$(TOP_TIMED_REPLAY_ARGS) +vcd=$(TOP_TIMED_OUT)/zero.raw.vcd)) \
	    > $(TOP_TIMED_OUT)/replay_$(1).log 2>&1; status=$$?; \
	  $(call TOP_TIMED_LAP,"replay $(1)"); \
	  grep '^replay\|^dump\|^MISMATCH\|^SLIP\|REPLAY' $(TOP_TIMED_OUT)/replay_$(1).log; \
	  if [ $$status -ne 0 ] || ! grep -q '^REPLAY PASS' $(TOP_TIMED_OUT)/replay_$(1).log; then echo "timed-power-top: the $(1) replay failed"; exit 1; fi
endef

# power of one dump: timer (router or openroad), delays
define top_timed_power
	@$(TOP_TIMED_START); \
	  DEF=$(TOP_TIMED_LAYOUT)/final.def SPEF=$(TOP_TIMED_SPEF) MACROS="$(TOP_TIMED_MACROS)" VIEWS=$(TOP_TIMED_VIEWS) PERIOD=$(TOP_TIMED_PERIOD) \
	  VCD=$(TOP_TIMED_OUT)/$(2).vcd SCOPE=top_replay_tb/dut OUT=$(TOP_TIMED_OUT)/$(1)_$(2) \
	  $(if $(filter openroad,$(1)),$(OPENROAD),$(PNR)) scripts/power/top_power.tcl > $(TOP_TIMED_OUT)/$(1)_$(2).log 2>&1 \
	    || { tail -5 $(TOP_TIMED_OUT)/$(1)_$(2).log; exit 1; }; \
	  $(call TOP_TIMED_LAP,"power $(2) $(1)")
endef

# Timing checks of the top's own cells count from the first release of the
# resets on. The first stages of the synchronizers miss their windows by
# design, and the slices' insides run without delays.
TOP_TIMED_EXEMPT := '^top_replay_tb\.dut\.u_slice[0-3]\.|_sync/stage1[$$]'

TOP_TIMED_LATE ?=

timed-power-top: $(TOP_TIMED_RECORD)
	@for file in $(TOP_TIMED_LAYOUT)/final.def $(TOP_TIMED_NETLIST) $(TOP_TIMED_SPEF) $(TOP_TIMED_VIEWS)/caf_slice.lef $(TOP_TIMED_LIBS) \
	    $(TOP_TIMED_MODELS) $(TOP_TIMED_SLICE_RTL); do \
	  test -f $$file || { echo "timed-power-top: $$file not found"; exit 1; }; done
	@mkdir -p $(TOP_TIMED_OUT)
	@rm -f $(TOP_TIMED_OUT)/times.txt $(TOP_TIMED_OUT)/*.vcd $(TOP_TIMED_OUT)/*.checks $(TOP_TIMED_OUT)/*.groups $(TOP_TIMED_OUT)/*.instances \
	  $(TOP_TIMED_OUT)/*.annotation $(TOP_TIMED_OUT)/table_*.rst $(TOP_TIMED_OUT)/chip.txt
	@echo "timed-power-top: netlist $(TOP_TIMED_NETLIST), parasitics $(TOP_TIMED_SPEF), slice views $(TOP_TIMED_VIEWS)"

	@$(TOP_TIMED_START); \
	  DEF=$(TOP_TIMED_LAYOUT)/final.def SPEF=$(TOP_TIMED_SPEF) MACROS="$(TOP_TIMED_MACROS)" VIEWS=$(TOP_TIMED_VIEWS) PERIOD=$(TOP_TIMED_PERIOD) \
	    SDF=$(TOP_TIMED_OUT)/typ.sdf $(PNR) scripts/power/top_sdf.tcl > $(TOP_TIMED_OUT)/sdf.log 2>&1 || { tail -5 $(TOP_TIMED_OUT)/sdf.log; exit 1; }; \
	  $(call TOP_TIMED_LAP,"sdf")

	@$(TOP_TIMED_START); \
	  python3 scripts/power/pass_window.py $(TOP_TIMED_BENCH)/workload.slice.u_slice0 $(TOP_TIMED_BENCH)/workload.log \
	    --pass-number $(TOP_TIMED_PASS) --period $(TOP_TIMED_PERIOD) --replay $(TOP_TIMED_OUT)/slice0.stimulus \
	    --plusargs $(TOP_TIMED_OUT)/slice0.args --window $(TOP_TIMED_OUT)/window.txt && \
	  python3 scripts/power/top_replay.py $(TOP_TIMED_RECORD) $(foreach slice,0 1 2 3,$(TOP_TIMED_BENCH)/workload.slice.u_slice$(slice)) \
	    --window $(TOP_TIMED_OUT)/window.txt --replay $(TOP_TIMED_OUT)/replay.events --plusargs $(TOP_TIMED_OUT)/replay.args \
	    --summary $(TOP_TIMED_OUT)/replay.txt \
	    $(if $(TOP_TIMED_LATE),--late) && \
	  $(call TOP_TIMED_LAP,"pass window and events")

	@printf '%s\n' $(TOP_TIMED_MODELS) $(TOP_TIMED_SLICE_RTL) $(TOP_TIMED_NETLIST) tests/power/top_replay_tb.sv > $(TOP_TIMED_OUT)/files.f
	$(call top_timed_replay,zero)
	$(call top_timed_replay,timed)
	@test -f $(TOP_TIMED_OUT)/timed.checks || { echo "timed-power-top: no timing-check report of the timed replay"; exit 1; }
	@released=$$(awk '$$1 == "resets_released_ps" { print $$2 }' $(TOP_TIMED_OUT)/replay.txt); \
	  test -n "$$released" || { echo "timed-power-top: no reset release in $(TOP_TIMED_OUT)/replay.txt"; exit 1; }; \
	  $(call REPLAY_VIOLATION_ROWS,$(TOP_TIMED_OUT)/timed.checks,$$released) > $(TOP_TIMED_OUT)/timed.violations; \
	  exempt=$$(grep -c -E $(TOP_TIMED_EXEMPT) $(TOP_TIMED_OUT)/timed.violations); \
	  violations=$$(grep -c -v -E $(TOP_TIMED_EXEMPT) $(TOP_TIMED_OUT)/timed.violations); \
	  echo "timing-check violations in the timed replay from $$released ps: $$violations, and $$exempt at synchronizers and inside the slices"; \
	  test "$$violations" -eq 0 || { grep -v -E $(TOP_TIMED_EXEMPT) $(TOP_TIMED_OUT)/timed.violations | head -5; exit 1; }

	@$(TOP_TIMED_START); cycles=$$(awk '$$1 == "core_edges" { print $$2 }' $(TOP_TIMED_OUT)/replay.txt); \
	  plain=$$(awk '$$1 == "plain_instants" { print $$2 }' $(TOP_TIMED_OUT)/replay.txt); \
	  for delays in zero timed; do \
	    python3 scripts/power/vcd_scopes.py $(TOP_TIMED_OUT)/$$delays.raw.vcd $(TOP_TIMED_OUT)/$$delays.vcd --cycles $$cycles \
	      --delays $$delays --plain-instants $$plain || exit 1; \
	    rm $(TOP_TIMED_OUT)/$$delays.raw.vcd; \
	  done; \
	  $(call TOP_TIMED_LAP,"dump names")

	$(call top_timed_power,router,zero)
	$(call top_timed_power,router,timed)
	$(call top_timed_power,openroad,zero)
	$(call top_timed_power,openroad,timed)

	@for timer in router openroad; do \
	  python3 scripts/power/power_table.py --netlist $(TOP_TIMED_NETLIST) --liberty $(TOP_TIMED_LIBS) \
	    --zero $(TOP_TIMED_OUT)/$${timer}_zero --timed $(TOP_TIMED_OUT)/$${timer}_timed $(TOP_TIMED_UNITS:%=--unit %) --rest 'other units' \
	    --level kluang_caf --block caf_slice --table $(TOP_TIMED_OUT)/table_$$timer.rst --units-out $(TOP_TIMED_OUT)/units_$$timer.txt > /dev/null || exit 1; \
	done
	@cat $(TOP_TIMED_OUT)/window.txt
	@echo "power of the top's own logic over the pass in the router's timer"; cat $(TOP_TIMED_OUT)/table_router.rst
	@echo "the same activity in OpenROAD"; cat $(TOP_TIMED_OUT)/table_openroad.rst
	@python3 scripts/power/chip_power.py --top $(TOP_TIMED_OUT) --slice $(TOP_TIMED_SLICE_OUT) | tee $(TOP_TIMED_OUT)/chip.txt
	@cat $(TOP_TIMED_OUT)/times.txt

# The replay must also be seen to fail, on the bus and ADC inputs made one
# period of their clocks late and on a copy of the netlist with one NAND gate
# of the CIC filter made an AND. Each run must stop at a replay with mismatches.
TOP_TIMED_CHECK := $(TOP_TIMED_OUT)_check

timed-power-top-check: $(TOP_TIMED_RECORD) $(TOP_TIMED_NETLIST) scripts/swap_gate.py
	@mkdir -p $(TOP_TIMED_CHECK)
	python3 scripts/swap_gate.py $(TOP_TIMED_NETLIST) $(TOP_TIMED_CHECK)/final_mutant.v --within u_channelizer/u_cic/
	@status=0; for case in late mutant; do \
	  if [ $$case = late ]; then options="TOP_TIMED_LATE=1"; else options="TOP_TIMED_NETLIST=$(TOP_TIMED_CHECK)/final_mutant.v"; fi; \
	  $(MAKE) --no-print-directory timed-power-top $$options TOP_TIMED_OUT=$(TOP_TIMED_CHECK)/$$case > $(TOP_TIMED_CHECK)/$$case.log 2>&1; result=$$?; \
	  grep -m 3 '^MISMATCH\|REPLAY FAIL' $(TOP_TIMED_CHECK)/$$case.log; \
	  if [ $$result -eq 0 ] || ! grep -q 'REPLAY FAIL' $(TOP_TIMED_CHECK)/$$case.log; then \
	    echo "timed-power-top-check: the $$case replay did not fail"; status=1; \
	  else echo "timed-power-top-check: the $$case replay failed, as it must"; fi; \
	done; exit $$status

.PHONY: timed-power-top timed-power-top-check
