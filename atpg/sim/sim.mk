# PATTERN SIMULATION ON THE FINAL NETLISTS
# Included after flow/flow.mk, whose kit paths it reads. The generator's
# pattern files and fault lists are read from ATPG_SIM_PATTERNS.
ATPG_SIM_NETLISTS ?= $(BUILD)
ATPG_SIM_TOP_NETLIST ?= $(ATPG_SIM_NETLISTS)/eca/6_final.v
ATPG_SIM_PORT_NETLIST ?= $(ATPG_SIM_NETLISTS)/eca_port/6_final.v
ATPG_SIM_PATTERNS ?= $(BUILD)/atpg
ATPG_SIM_STIL ?= $(sort $(wildcard $(ATPG_SIM_PATTERNS)/*.stil))
ATPG_SIM_FAULT_LISTS ?= $(sort $(filter-out %_untestable.txt %_chains.txt %_collapsed.txt,\
  $(wildcard $(ATPG_SIM_PATTERNS)/faults_*.txt)))
ATPG_SIM_DIR ?= $(BUILD)/atpg_sim
ATPG_SIM_SEED ?= 1450
ATPG_SIM_TAP := $(sort $(wildcard atpg/sim/tap/*.stil))
ATPG_SIM_THREADS ?= 3
ATPG_SIM = THREADS=$(ATPG_SIM_THREADS) python3 atpg/sim/patsim.py
ATPG_SIM_SOURCES := atpg/sim/bench.sv atpg/sim/netlist.py checks/scan_models.py tb/eca_sram_model.sv tb/eca_mem_pkg.sv

.PHONY: atpg-sim atpg-sim-parallel atpg-sim-serial atpg-sim-tap atpg-sim-faults atpg-sim-bad \
  atpg-sim-parallel-bad atpg-sim-serial-bad atpg-sim-faults-bad atpg-sim-tap-bad atpg-sim-tap-write atpg-sim-try

atpg-sim: atpg-sim-parallel atpg-sim-serial atpg-sim-tap atpg-sim-faults

# BENCHES
# One bench on the netlists as they are, one with a fault site on each pin
# of the fault sample.
$(ATPG_SIM_DIR)/bench/obj/bench: $(ATPG_SIM_TOP_NETLIST) $(ATPG_SIM_PORT_NETLIST) $(ATPG_SIM_SOURCES)
	rm -rf $(ATPG_SIM_DIR)/bench
	$(ATPG_SIM) build $(ATPG_SIM_DIR)/bench $(ATPG_SIM_TOP_NETLIST) $(ATPG_SIM_PORT_NETLIST) $(STD_LIB_typ)

$(ATPG_SIM_DIR)/faults/sample.txt: $(ATPG_SIM_FAULT_LISTS) | $(ATPG_SIM_DIR)/bench/obj/bench
	mkdir -p $(ATPG_SIM_DIR)/faults
	$(ATPG_SIM) sample $@ $(ATPG_SIM_SEED) $(ATPG_SIM_DIR)/bench/cells.txt $(ATPG_SIM_FAULT_LISTS)

$(ATPG_SIM_DIR)/fault_bench/obj/bench: $(ATPG_SIM_DIR)/faults/sample.txt $(ATPG_SIM_TOP_NETLIST) \
  $(ATPG_SIM_PORT_NETLIST) $(ATPG_SIM_SOURCES)
	rm -rf $(ATPG_SIM_DIR)/fault_bench
	$(ATPG_SIM) build $(ATPG_SIM_DIR)/fault_bench $(ATPG_SIM_TOP_NETLIST) $(ATPG_SIM_PORT_NETLIST) $(STD_LIB_typ) \
	  $(ATPG_SIM_DIR)/faults/sample.txt.sites

# CHECKS
atpg-sim-parallel: $(ATPG_SIM_DIR)/bench/obj/bench
	$(ATPG_SIM) parallel $(ATPG_SIM_DIR)/bench $(ATPG_SIM_DIR)/parallel $(ATPG_SIM_STIL)

atpg-sim-serial: $(ATPG_SIM_DIR)/bench/obj/bench
	$(ATPG_SIM) serial $(ATPG_SIM_DIR)/bench $(ATPG_SIM_DIR)/serial $(ATPG_SIM_STIL)

atpg-sim-tap: $(ATPG_SIM_DIR)/bench/obj/bench
	$(ATPG_SIM) tap $(ATPG_SIM_DIR)/bench $(ATPG_SIM_DIR)/tap $(ATPG_SIM_TAP)

atpg-sim-faults: $(ATPG_SIM_DIR)/fault_bench/obj/bench
	$(ATPG_SIM) faults $(ATPG_SIM_DIR)/fault_bench $(ATPG_SIM_DIR)/faults $(ATPG_SIM_DIR)/faults/sample.txt \
	  $(ATPG_SIM_STIL)

# BAD INPUTS
# 1. A pattern file with one expected unload bit of its first capture
#    pattern flipped: against a run of the file as written, the parallel run
#    must add one mismatch, at that pattern and cell, and the serial run one
#    at that pattern and scan output.
# 2. A fault sample whose last entry names an hclk capture pattern for a
#    fault on the D pin of a clk scan flop, which that capture never clocks:
#    the injection check must report that fault alone.
# 3. The failing BIST run with the stuck bit left out of the simulation:
#    the expected fail map must not match.
ATPG_SIM_BAD = $(ATPG_SIM_DIR)/bad
ATPG_SIM_FLIPPED = $(firstword $(foreach f,$(ATPG_SIM_STIL),$(if $(findstring chain,$(notdir $(f))),,$(f))))

# Each bad input writes only into a folder of its own under ATPG_SIM_BAD.
atpg-sim-bad: atpg-sim-parallel-bad atpg-sim-serial-bad atpg-sim-faults-bad atpg-sim-tap-bad

$(ATPG_SIM_BAD)/flipped/flipped.stil: $(ATPG_SIM_FLIPPED) atpg/sim/patsim.py
	rm -rf $(ATPG_SIM_BAD)/flipped
	mkdir -p $(ATPG_SIM_BAD)/flipped
	$(ATPG_SIM) flip $(ATPG_SIM_FLIPPED) $@ > $(ATPG_SIM_BAD)/flipped/flipped.txt
	cat $(ATPG_SIM_BAD)/flipped/flipped.txt

# One bad run against one of the file as written: exactly one new mismatch,
# the expected one
define atpg_sim_flip_check
	rm -rf $(ATPG_SIM_BAD)/$(1)
	mkdir -p $(ATPG_SIM_BAD)/$(1)
	-$(ATPG_SIM) $(1) $(ATPG_SIM_DIR)/bench $(ATPG_SIM_BAD)/$(1)/clean $(ATPG_SIM_FLIPPED) \
	  > $(ATPG_SIM_BAD)/$(1)/clean.out 2>&1
	! $(ATPG_SIM) $(1) $(ATPG_SIM_DIR)/bench $(ATPG_SIM_BAD)/$(1)/run $(ATPG_SIM_BAD)/flipped/flipped.stil \
	  > $(ATPG_SIM_BAD)/$(1)/run.out 2>&1
	grep "^PATSIM FAIL $(1)" $(ATPG_SIM_BAD)/$(1)/run.out
	cat $(ATPG_SIM_BAD)/$(1)/clean/*.log | grep "^mismatch" | LC_ALL=C sort > $(ATPG_SIM_BAD)/$(1)/clean.mismatches || true
	cat $(ATPG_SIM_BAD)/$(1)/run/*.log | grep "^mismatch" | LC_ALL=C sort | LC_ALL=C comm -13 $(ATPG_SIM_BAD)/$(1)/clean.mismatches - \
	  > $(ATPG_SIM_BAD)/$(1)/new.mismatches
	cat $(ATPG_SIM_BAD)/$(1)/new.mismatches
	test $$(wc -l < $(ATPG_SIM_BAD)/$(1)/new.mismatches) -eq 1
	grep -F "$$(sed -n 's/^$(1): //p' $(ATPG_SIM_BAD)/flipped/flipped.txt)" $(ATPG_SIM_BAD)/$(1)/new.mismatches
endef

atpg-sim-parallel-bad: $(ATPG_SIM_DIR)/bench/obj/bench $(ATPG_SIM_BAD)/flipped/flipped.stil
	$(call atpg_sim_flip_check,parallel)

atpg-sim-serial-bad: $(ATPG_SIM_DIR)/bench/obj/bench $(ATPG_SIM_BAD)/flipped/flipped.stil
	$(call atpg_sim_flip_check,serial)

atpg-sim-faults-bad: $(ATPG_SIM_DIR)/fault_bench/obj/bench
	rm -rf $(ATPG_SIM_BAD)/faults
	mkdir -p $(ATPG_SIM_BAD)/faults
	! $(ATPG_SIM) faults $(ATPG_SIM_DIR)/fault_bench $(ATPG_SIM_BAD)/faults/run $(ATPG_SIM_DIR)/faults/sample.txt.bad \
	  $(ATPG_SIM_STIL) > $(ATPG_SIM_BAD)/faults/run.out 2>&1
	grep "^PATSIM FAIL faults: 1 of 5 not detected" $(ATPG_SIM_BAD)/faults/run.out
	grep -F "not detected: $$(tail -1 $(ATPG_SIM_DIR)/faults/sample.txt.bad | awk '{print $$5, $$1, $$2, $$3}')" \
	  $(ATPG_SIM_BAD)/faults/run.out

atpg-sim-tap-bad: $(ATPG_SIM_DIR)/bench/obj/bench
	rm -rf $(ATPG_SIM_BAD)/tap
	mkdir -p $(ATPG_SIM_BAD)/tap
	sed '/Ann {\* sram stuck-at/d' atpg/sim/tap/bist_fail.stil > $(ATPG_SIM_BAD)/tap/bist_fail_unstuck.stil
	! cmp -s atpg/sim/tap/bist_fail.stil $(ATPG_SIM_BAD)/tap/bist_fail_unstuck.stil
	! $(ATPG_SIM) tap $(ATPG_SIM_DIR)/bench $(ATPG_SIM_BAD)/tap/run $(ATPG_SIM_BAD)/tap/bist_fail_unstuck.stil \
	  > $(ATPG_SIM_BAD)/tap/run.out 2>&1
	grep "^PATSIM FAIL tap" $(ATPG_SIM_BAD)/tap/run.out
	grep "mismatches 2," $(ATPG_SIM_BAD)/tap/run/bist_fail_unstuck.log

# TAP PATTERNS
# Written by atpg/sim/write_stil.py from the block's pins, and committed.
atpg-sim-tap-write: $(ATPG_SIM_DIR)/bench/obj/bench
	for kind in idcode bypass bist_pass bist_fail; do \
	  python3 atpg/sim/write_stil.py tap $$kind $(ATPG_SIM_DIR)/bench/signals.txt atpg/sim/tap/$$kind.stil || exit 1; \
	done

# TRIAL SET
# A chain test and three capture patterns with random loads, whose
# expectations are recorded from this bench, to try the simulation
# without the generator's files: make atpg-sim-try, then the checks with
# ATPG_SIM_PATTERNS=$(ATPG_SIM_DIR)/try.
atpg-sim-try: $(ATPG_SIM_DIR)/bench/obj/bench
	mkdir -p $(ATPG_SIM_DIR)/try $(ATPG_SIM_DIR)/try_record
	python3 atpg/sim/write_stil.py scan $(ATPG_SIM_DIR)/bench/signals.txt $(dir $(ATPG_SIM_TOP_NETLIST))scan_chains.txt \
	  $(dir $(ATPG_SIM_PORT_NETLIST))scan_chains.txt $(ATPG_SIM_DIR)/try_record/skeleton.stil
	$(ATPG_SIM) record $(ATPG_SIM_DIR)/bench $(ATPG_SIM_DIR)/try_record $(ATPG_SIM_DIR)/try_record/skeleton.stil
	python3 atpg/sim/write_stil.py scan $(ATPG_SIM_DIR)/bench/signals.txt $(dir $(ATPG_SIM_TOP_NETLIST))scan_chains.txt \
	  $(dir $(ATPG_SIM_PORT_NETLIST))scan_chains.txt $(ATPG_SIM_DIR)/try/scan.stil $(ATPG_SIM_DIR)/try_record/record.txt
