# the gated march engine against the engine of Release 2.1, proved with sby
FORMAL_DIR ?= build/formal
FORMAL_TIMEOUT ?= 1800
FORMAL_JOBS ?= 2
MARCH_REF_COMMIT := 553d42d
MARCH_SIZES_AWK := tests/formal/engine_sizes.awk
MARCH_INSTANCES := rtl/slice/slice_bist.sv rtl/top/mbist_ctrl.sv
MARCH_SOURCES := $(abspath tests/formal/sg13g2_slgcp_1.v rtl/common/clock_gate.sv rtl/common/misr32.sv tests/formal/march_engine_miter.sv)

# Neither Verilog reader of Yosys takes the engine's concurrent assertions
# (spill_free, read_write_apart), so they are dropped from every copy and
# stay checked in simulation.
DROP_ASSERTIONS := sed -e '/^ *[a-z_]*: *assert property/d'

# reference engine and its MISR from git, renamed beside the current ones
$(FORMAL_DIR)/march_engine_ref.sv: FORCE
	@mkdir -p $(@D)
	@git show $(MARCH_REF_COMMIT):rtl/common/march_engine.sv > $@.engine 2> $@.git && \
	  git show $(MARCH_REF_COMMIT):rtl/common/misr32.sv > $@.misr 2>> $@.git || { \
	  cat $@.git; rm -f $@.engine $@.misr $@.git; \
	  echo "march-engine-proof: git cannot give the 2.1 engine at $(MARCH_REF_COMMIT) (a shallow clone needs git fetch --unshallow)"; exit 1; }
	@{ sed -e 's/^module misr32 /module misr32_ref /' $@.misr; \
	   sed -e 's/^module march_engine /module march_engine_ref /' -e 's/^  misr32 u_misr/  misr32_ref u_misr/' $@.engine | $(DROP_ASSERTIONS); } > $@.new
	@test $$(grep -c '^module march_engine_ref \|^module misr32_ref \|^  misr32_ref u_misr' $@.new) -eq 3 || { \
	  echo "march-engine-proof: the 2.1 engine at $(MARCH_REF_COMMIT) could not be renamed"; exit 1; }
	@rm -f $@.engine $@.misr $@.git
	@mv $@.new $@

# $(1) folder, $(2) copy of the gated engine, $(3) address bits of every job
# where the sizes of the design are not wanted. One prove job a size, FORMAL_JOBS
# at a time, each giving a line "NAME STATUS SECONDS" in $(1)/results, with
# MISSING where sby left no status. TMPDIR is set to /tmp because abc can hang
# under a long TMPDIR.
define march_proof
rm -rf $(1)/jobs; mkdir -p $(1)/jobs; : > $(1)/results; \
awk -v address_bits=$(3) -f $(MARCH_SIZES_AWK) $(MARCH_INSTANCES) > $(1)/sizes || exit 1; \
test -s $(1)/sizes || { echo "march-engine-proof: no march_engine found in $(MARCH_INSTANCES)"; exit 1; }; \
while read name address data ports; do \
  { printf '[options]\nmode prove\nmulticlock on\ntimeout %s\n\n' $(FORMAL_TIMEOUT); \
    printf '[engines]\nabc pdr\n\n'; \
    printf '[script]\nread -formal -DFORMAL -sv sg13g2_slgcp_1.v clock_gate.sv misr32.sv march_engine_ref.sv march_engine.sv march_engine_miter.sv\n'; \
    printf 'chparam -set ADDR_BITS %s -set DATA_BITS %s -set TWO_PORT %s march_engine_miter\n' $$address $$data $$ports; \
    printf 'prep -top march_engine_miter\n\n[files]\n'; \
    for file in $(MARCH_SOURCES); do echo $$file; done; \
    echo "march_engine_ref.sv $(abspath $(FORMAL_DIR)/march_engine_ref.sv)"; \
    echo "march_engine.sv $(abspath $(2))"; \
  } > $(1)/jobs/$$name.sby; \
done < $(1)/sizes; \
cut -d ' ' -f 1 $(1)/sizes | TMPDIR=/tmp xargs -P $(FORMAL_JOBS) -I NAME \
  sby -f -d $(1)/jobs/NAME $(1)/jobs/NAME.sby > /dev/null 2>&1; \
while read name address data ports; do \
  status=; test -f $(1)/jobs/$$name/status && read status code cpu < $(1)/jobs/$$name/status; \
  seconds=$$(sed -n 's/.*summary: Elapsed clock time .*(\([0-9]*\))$$/\1/p' $(1)/jobs/$$name/logfile.txt 2>/dev/null); \
  echo "$$name $${status:-MISSING} $${seconds:--}" >> $(1)/results; \
  printf '%s %s: %s in %s s\n' $(notdir $(1)) $$name "$${status:-MISSING}" "$${seconds:--}"; \
done < $(1)/sizes
endef

# $(1) results, $(2) status that every job must end in
march_verdict = awk -v want=$(2) '$$2 != want { bad++ } END { exit !(NR > 0 && !bad) }' $(1)

# the current engine, which must prove equal at every size of the design
$(FORMAL_DIR)/proof/march_engine.sv: rtl/common/march_engine.sv
	@mkdir -p $(@D)
	$(DROP_ASSERTIONS) $< > $@

march-engine-proof: $(FORMAL_DIR)/march_engine_ref.sv $(FORMAL_DIR)/proof/march_engine.sv
	@$(call march_proof,$(FORMAL_DIR)/proof,$(FORMAL_DIR)/proof/march_engine.sv,); \
	if $(call march_verdict,$(FORMAL_DIR)/proof/results,PASS); then echo "march-engine-proof: passed"; \
	else echo "march-engine-proof: failed, see $(FORMAL_DIR)/proof/jobs/NAME/logfile.txt"; exit 1; fi

# A wrong copy whose gate opens on busy alone misses the clears at start, which
# show only at a start after a whole march (2,816 to 7,680 cycles at the sizes
# of the design, two solver steps a cycle), too deep for PDR in a usable
# time. The check runs the same miter with 2 address bits and the data
# width and ports of each size, where the current engine must pass and the
# wrong copy must fail.
MARCH_CHECK_ADDRESS_BITS := 2

$(FORMAL_DIR)/wrong/march_engine.sv: rtl/common/march_engine.sv
	@mkdir -p $(@D)
	$(DROP_ASSERTIONS) -e 's/^\( *\.enable *\)(start || busy)/\1(busy)/' $< > $@.new
	@test $$(grep -c '^ *\.enable *(busy)' $@.new) -eq 1 || { echo "march-engine-proof-check: the gate's enable was not changed"; exit 1; }
	@mv $@.new $@

march-engine-proof-check: $(FORMAL_DIR)/march_engine_ref.sv $(FORMAL_DIR)/proof/march_engine.sv $(FORMAL_DIR)/wrong/march_engine.sv
	@$(call march_proof,$(FORMAL_DIR)/small,$(FORMAL_DIR)/proof/march_engine.sv,$(MARCH_CHECK_ADDRESS_BITS)); \
	$(call march_proof,$(FORMAL_DIR)/wrong,$(FORMAL_DIR)/wrong/march_engine.sv,$(MARCH_CHECK_ADDRESS_BITS)); \
	status=0; \
	if $(call march_verdict,$(FORMAL_DIR)/small/results,PASS); then echo "march-engine-proof-check: the current engine passed at every size"; \
	else echo "march-engine-proof-check: the current engine did not pass at every size"; status=1; fi; \
	if $(call march_verdict,$(FORMAL_DIR)/wrong/results,FAIL); then echo "march-engine-proof-check: the wrong copy failed at every size, as it must"; \
	else echo "march-engine-proof-check: the wrong copy was not caught at every size"; status=1; fi; \
	exit $$status

.PHONY: march-engine-proof march-engine-proof-check
