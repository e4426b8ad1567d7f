# PATTERN SIMULATION ON THE FINAL NETLISTS
# Included after flow/flow.mk, whose kit paths it reads. The generator's
# pattern files and fault lists are read from ATPG_SIM_PATTERNS.
ATPG_SIM_NETLISTS ?= $(BUILD)
ATPG_SIM_TOP_NETLIST ?= $(ATPG_SIM_NETLISTS)/eca/6_final.v
ATPG_SIM_PORT_NETLIST ?= $(ATPG_SIM_NETLISTS)/eca_port/6_final.v
ATPG_SIM_PATTERNS ?= $(BUILD)/atpg
ATPG_SIM_STIL ?= $(sort $(wildcard $(ATPG_SIM_PATTERNS)/*.stil))
ATPG_SIM_FAULT_LISTS ?= $(sort $(filter-out %_untestable.txt %_chains.txt %_collapsed.txt %_extest.txt,\
  $(wildcard $(ATPG_SIM_PATTERNS)/faults_*.txt)))
ATPG_SIM_DIR ?= $(BUILD)/atpg_sim
ATPG_SIM_SEED ?= 1450
# The TAP patterns that the ATPG grades, and the failing BIST run
ATPG_SIM_TAP = $(ATPG_TAP)
ATPG_SIM_THREADS ?= 3
ATPG_SIM = THREADS=$(ATPG_SIM_THREADS) python3 atpg/sim/patsim.py
ATPG_SIM_SOURCES := atpg/sim/bench.sv atpg/sim/netlist.py checks/scan_models.py tb/eca_sram_model.sv tb/eca_mem_pkg.sv

.PHONY: atpg-sim atpg-sim-parallel atpg-sim-serial atpg-sim-tap atpg-sim-faults atpg-sim-tap-faults atpg-sim-bad \
  atpg-sim-parallel-bad atpg-sim-serial-bad atpg-sim-faults-bad atpg-sim-tap-bad atpg-sim-tap-faults-bad \
  atpg-sim-extest atpg-sim-extest-bad atpg-sim-tap-write atpg-sim-try

atpg-sim: atpg-sim-parallel atpg-sim-serial atpg-sim-tap atpg-sim-faults atpg-sim-tap-faults atpg-sim-extest

# BENCHES
# One bench on the netlists as they are, one with a fault site on each pin
# of the fault sample.
$(ATPG_SIM_DIR)/bench/obj/bench: $(ATPG_SIM_TOP_NETLIST) $(ATPG_SIM_PORT_NETLIST) $(ATPG_SIM_SOURCES)
	rm -rf $(ATPG_SIM_DIR)/bench
	$(ATPG_SIM) build $(ATPG_SIM_DIR)/bench $(ATPG_SIM_TOP_NETLIST) $(ATPG_SIM_PORT_NETLIST) $(STD_LIB_typ)

$(ATPG_SIM_DIR)/faults/sample.txt: $(ATPG_SIM_FAULT_LISTS) | $(ATPG_SIM_DIR)/bench/obj/bench
	mkdir -p $(ATPG_SIM_DIR)/faults
	$(ATPG_SIM) sample $@ $(ATPG_SIM_SEED) $(ATPG_SIM_DIR)/bench/cells.txt $(ATPG_SIM_FAULT_LISTS)

# 50 faults that the TAP patterns detect in the engine's sequential
# simulation, with their sites in the same bench
$(ATPG_SIM_DIR)/faults/tap_sample.txt: $(ATPG_SIM_PATTERNS)/faults_stuck.txt
	mkdir -p $(ATPG_SIM_DIR)/faults
	$(ATPG_SIM) tapsample $@ $(ATPG_SIM_SEED) $<

$(ATPG_SIM_DIR)/fault_bench/obj/bench: $(ATPG_SIM_DIR)/faults/sample.txt $(ATPG_SIM_DIR)/faults/tap_sample.txt \
  $(ATPG_SIM_TOP_NETLIST) $(ATPG_SIM_PORT_NETLIST) $(ATPG_SIM_SOURCES)
	rm -rf $(ATPG_SIM_DIR)/fault_bench
	sort -u $(ATPG_SIM_DIR)/faults/sample.txt.sites $(ATPG_SIM_DIR)/faults/tap_sample.txt.sites \
	  > $(ATPG_SIM_DIR)/faults/all.sites
	$(ATPG_SIM) build $(ATPG_SIM_DIR)/fault_bench $(ATPG_SIM_TOP_NETLIST) $(ATPG_SIM_PORT_NETLIST) $(STD_LIB_typ) \
	  $(ATPG_SIM_DIR)/faults/all.sites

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

atpg-sim-tap-faults: $(ATPG_SIM_DIR)/fault_bench/obj/bench
	$(ATPG_SIM) tapfaults $(ATPG_SIM_DIR)/fault_bench $(ATPG_SIM_DIR)/tap_faults $(ATPG_SIM_DIR)/faults/tap_sample.txt \
	  $(ATPG_SIM_TAP)

# The interconnect test's own pattern: test mode entered with SCAN_CTRL
# 1001, the output cells loaded with a pattern and its complement and
# strobed at the pins, the input pins driven and their cells unloaded.
ATPG_SIM_EXTEST = $(ATPG_SIM_DIR)/extest/extest.stil
$(ATPG_SIM_EXTEST): $(ATPG_SIM_DIR)/bench/obj/bench atpg/sim/write_stil.py
	mkdir -p $(dir $@)
	python3 atpg/sim/write_stil.py extest $(ATPG_SIM_DIR)/bench/signals.txt $(dir $(ATPG_SIM_TOP_NETLIST))scan_chains.txt \
	  $(dir $(ATPG_SIM_PORT_NETLIST))scan_chains.txt $@

atpg-sim-extest: $(ATPG_SIM_EXTEST)
	$(ATPG_SIM) tap $(ATPG_SIM_DIR)/bench $(ATPG_SIM_DIR)/extest/run $(ATPG_SIM_EXTEST)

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
# 4. A TAP sample whose last fault, first detected by the BIST run, is named
#    for the IDCODE pattern, which the grading ran before and which missed
#    it: the injection check must report that fault alone.
# 5. The EXTEST pattern with the first output strobe of its first capture
#    turned over: the run must fail on that pattern.
ATPG_SIM_BAD = $(ATPG_SIM_DIR)/bad
ATPG_SIM_FLIPPED = $(firstword $(foreach f,$(ATPG_SIM_STIL),$(if $(findstring chain,$(notdir $(f))),,$(f))))

# Each bad input writes only into a folder of its own under ATPG_SIM_BAD.
atpg-sim-bad: atpg-sim-parallel-bad atpg-sim-serial-bad atpg-sim-faults-bad atpg-sim-tap-bad atpg-sim-tap-faults-bad \
  atpg-sim-extest-bad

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

atpg-sim-tap-faults-bad: $(ATPG_SIM_DIR)/fault_bench/obj/bench
	rm -rf $(ATPG_SIM_BAD)/tap_faults
	mkdir -p $(ATPG_SIM_BAD)/tap_faults
	grep -m1 " tap_bist_pass " $(ATPG_SIM_DIR)/faults/tap_sample.txt > $(ATPG_SIM_BAD)/tap_faults/bist.txt
	grep -v -x -F -f $(ATPG_SIM_BAD)/tap_faults/bist.txt $(ATPG_SIM_DIR)/faults/tap_sample.txt | head -3 \
	  > $(ATPG_SIM_BAD)/tap_faults/sample.txt
	sed 's/ tap_bist_pass / tap_idcode /' $(ATPG_SIM_BAD)/tap_faults/bist.txt >> $(ATPG_SIM_BAD)/tap_faults/sample.txt
	! $(ATPG_SIM) tapfaults $(ATPG_SIM_DIR)/fault_bench $(ATPG_SIM_BAD)/tap_faults/run $(ATPG_SIM_BAD)/tap_faults/sample.txt \
	  $(ATPG_SIM_TAP) > $(ATPG_SIM_BAD)/tap_faults/run.out 2>&1
	grep "^PATSIM FAIL tapfaults: 1 not detected, 0 failing without the fault" $(ATPG_SIM_BAD)/tap_faults/run.out
	grep -F "not detected: $$(awk '{print $$5, $$1, $$2}' $(ATPG_SIM_BAD)/tap_faults/bist.txt) tap_idcode" \
	  $(ATPG_SIM_BAD)/tap_faults/run.out

atpg-sim-extest-bad: $(ATPG_SIM_EXTEST)
	rm -rf $(ATPG_SIM_BAD)/extest
	mkdir -p $(ATPG_SIM_BAD)/extest
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  call = re.search(r"(Call \"capture_extest\" \{ \"all_inputs\" = \S+; \"all_outputs\" = )([^;]*)", text); \
	  head, strobes = call.group(1), call.group(2); at = re.search(r"[HL]", strobes).start(); \
	  strobes = strobes[:at] + "LH"[strobes[at] == "L"] + strobes[at + 1:]; \
	  open(sys.argv[2], "w").write(text[:call.start()] + head + strobes + text[call.end():])' \
	  $(ATPG_SIM_EXTEST) $(ATPG_SIM_BAD)/extest/extest.stil
	! cmp -s $(ATPG_SIM_EXTEST) $(ATPG_SIM_BAD)/extest/extest.stil
	! $(ATPG_SIM) tap $(ATPG_SIM_DIR)/bench $(ATPG_SIM_BAD)/extest/run $(ATPG_SIM_BAD)/extest/extest.stil \
	  > $(ATPG_SIM_BAD)/extest/run.out 2>&1
	grep "^PATSIM FAIL tap" $(ATPG_SIM_BAD)/extest/run.out
	grep "^pattern extest_0 FAIL 1$$" $(ATPG_SIM_BAD)/extest/run/extest.log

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
	for kind in idcode bypass bist_pass bist_fail tm_entry tm_exit wrapper_modes; do \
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
