# SCAN TEST PATTERNS
# make atpg reads the final netlists of ATPG_INPUT and writes the patterns,
# fault lists and coverage of the whole block to ATPG_DIR. make atpg-port does
# the partition alone, with its own ports as the primary inputs and outputs.
# make atpg-ports-driven writes the figures with the functional ports driven
# and strobed, reported beside, to ATPG_DRIVEN_DIR. make atpg-test runs the
# unit tests on the small circuits in atpg/tests.
# ATPG_PORTS=x (the default) holds the functional inputs at X and observes no
# functional output, since only the scan, clock, reset and TAP pins reach the
# tester; ATPG_PORTS=driven drives and strobes them.
# ATPG_WRAPPER=intest (the default) runs the top with its core wrapper in
# INTEST; ATPG_WRAPPER=none reads a top without a wrapper (releases 1.1 and
# 1.2).
ATPG_INPUT ?= $(BUILD)
ATPG_PORTS ?= x
ATPG_WRAPPER ?= intest
ATPG_DIR ?= $(BUILD)/atpg$(if $(filter driven,$(ATPG_PORTS)),_ports_driven)
ATPG_DRIVEN_DIR ?= $(BUILD)/atpg_ports_driven
ATPG_PORT_DIR ?= $(ATPG_DIR)/eca_port
ATPG_TEST_DIR ?= $(BUILD)/atpg_test
ATPG_ENGINE := $(BUILD)/atpg_bin/atpg_engine
ATPG_SOURCES := $(wildcard atpg/engine/*.cpp atpg/engine/*.h)
ATPG_SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
ATPG_LIBERTY := --liberty $(STD_LIB_typ) --macro-liberty $(call SRAM_LIB_typ,$(ATPG_SRAM))

# Work limits: PODEM's backtrack limit for transitions and the larger one of
# its retry of what it aborted (0: none), z3 calls on what PODEM aborted
# (SAT) and on what it left blocked by X (proof), per fault model, and z3's
# resource limit per call. They make a run repeat. The time budgets in
# seconds only guard against a run that does not converge, and the log says
# when one cuts.
# With the functional inputs at X many more transitions abort, so aborted
# transitions are tried again at 64 backtracks and z3 takes up to 24,000 of
# what is left.
ATPG_TRANSITION_LIMIT ?= 16
ATPG_TRANSITION_RETRY ?= 64
ATPG_SAT_CALLS ?= 4000
ATPG_TRANSITION_SAT_CALLS ?= 24000
ATPG_PROOF_CALLS ?= 3000
ATPG_TRANSITION_PROOF_CALLS ?= 1000
ATPG_Z3_LIMIT ?= 3000000
ATPG_BUDGET ?= 2400
ATPG_TRANSITION_BUDGET ?= 2400
ATPG_SAT_BUDGET ?= 1800
ATPG_PROOF_BUDGET ?= 600
ATPG_BUDGETS = --transition-limit $(ATPG_TRANSITION_LIMIT) --transition-retry $(ATPG_TRANSITION_RETRY) --sat-calls $(ATPG_SAT_CALLS) --transition-sat-calls $(ATPG_TRANSITION_SAT_CALLS) \
  --proof-calls $(ATPG_PROOF_CALLS) --transition-proof-calls $(ATPG_TRANSITION_PROOF_CALLS) --z3-limit $(ATPG_Z3_LIMIT) \
  --budget $(ATPG_BUDGET) --transition-budget $(ATPG_TRANSITION_BUDGET) \
  --sat-budget $(ATPG_SAT_BUDGET) --proof-budget $(ATPG_PROOF_BUDGET)

# TEST-MODE SETTINGS
# As in the TEST CONTROL sections of the constraints: the partition's own
# test_mode, scan_en and resets at its ports, and at the top test_mode and
# scan_en_int held at the output of the sequencer's driver. The TAP's inputs
# stay as test_setup leaves them. The tester pins are the scan, clock, reset
# and TAP pins; every other port is functional.
# The scan output gate's register (u_test_ctrl/scan_open_reg) is not scanned
# and would be an X source at every scan_out. The test setup ends with a
# flush of the longest chain, which opens it until test mode ends, and the
# sign-off constraints hold its Q at 1 in both scan modes, so it is held at 1
# in shift and capture here too.
ATPG_PORT_TESTER := clk rst_n test_rst_n test_mode scan_en 'scan_in*' 'scan_out*'
ATPG_TOP_TESTER := clk hclk rst_n hresetn tck tms tdi trst_n tdo scan_en 'scan_in*' 'scan_out*'
ATPG_PORT_SETTINGS := --clock clk $(foreach pin,$(ATPG_PORT_TESTER),--tester-pin $(pin)) \
  --capture test_mode=1 --capture scan_en=0 --capture rst_n=1 --capture test_rst_n=1 \
  --shift test_mode=1 --shift scan_en=1 --shift rst_n=1 --shift test_rst_n=1
ATPG_TOP_SETTINGS := --clock clk --clock hclk --clock tck --tck-output tdo --partition u_port \
  $(foreach pin,$(ATPG_TOP_TESTER),--tester-pin $(pin)) \
  --capture scan_en=0 --capture rst_n=1 --capture hresetn=1 --capture tck=0 --capture tms=0 --capture trst_n=1 \
  --shift scan_en=1 --shift rst_n=1 --shift hresetn=1 --shift tck=0 --shift tms=0 --shift trst_n=1 \
  --hold-capture test_mode=1 --hold-capture scan_en_int=0 --hold-shift test_mode=1 --hold-shift scan_en_int=1 \
  --hold-capture u_test_ctrl/scan_open_reg/Q=1 --hold-shift u_test_ctrl/scan_open_reg/Q=1
# INTEST: the wrapper mode registers of the sequencer are not scanned, and
# test_setup leaves them at INTEST for as long as test mode lasts.
ifeq ($(ATPG_WRAPPER),intest)
ATPG_TOP_SETTINGS += --wrapper --hold-capture u_test_ctrl/intest_reg/Q=1 --hold-shift u_test_ctrl/intest_reg/Q=1 \
  --hold-capture u_test_ctrl/extest_reg/Q=0 --hold-shift u_test_ctrl/extest_reg/Q=0
endif
# The contract takes the SRAM read outputs as 0 after test_setup. ATPG_MACRO_READ=x
# masks them instead, for a pattern set that holds whatever the macros last read.
ATPG_MACRO_READ ?= zero
ifeq ($(ATPG_MACRO_READ),x)
ATPG_TOP_SETTINGS += --macro-read-x
ATPG_PORT_SETTINGS += --macro-read-x
endif
ATPG_STIL_FILES = $(1)/patterns_chain.txt $(1)/chain.stil $(1)/patterns_sa_clk.txt $(1)/sa_clk.stil \
  $(if $(2),$(1)/patterns_sa_hclk.txt $(1)/sa_hclk.stil) $(1)/patterns_tr_clk.txt $(1)/tr_clk.stil

# TAP PATTERNS
# Graded in this order, cheapest first, and a fault is named for the first
# that detects it. A top without a wrapper has a 2-bit SCAN_CTRL, so only the
# patterns that leave it alone are graded there.
ATPG_TAP_ALL := $(addprefix atpg/sim/tap/,idcode.stil bypass.stil tm_entry.stil tm_exit.stil wrapper_modes.stil \
  bist_pass.stil bist_fail.stil)
ifeq ($(ATPG_WRAPPER),intest)
ATPG_TAP ?= $(ATPG_TAP_ALL)
else
ATPG_TAP ?= $(filter-out %/tm_entry.stil %/tm_exit.stil %/wrapper_modes.stil,$(ATPG_TAP_ALL))
endif
# Sequential fault simulation of the flat netlist on the stuck-at faults
# that scan leaves, with the functional inputs at X. A run with a failing
# macro is not graded. $(1) is the folder, $(2) the model, $(3) the engine
# settings, $(4) the STIL files and $(5) the thread count.
define atpg_grade
	mkdir -p $(1)/tap && \
	for file in $(4); do \
	  python3 atpg/tap_program.py --model $(1)/$(2) $$file $(1)/tap/$$(basename $$file .stil).program || exit 1; \
	done && \
	$(ATPG_ENGINE) --model $(1)/$(2) --out $(1) --threads $(5) $(3) --grade-tap $(1) \
	  $(foreach file,$(4),--tap-program $(1)/tap/$(basename $(notdir $(file))).program) > $(1)/grade.log 2>&1; \
	status=$$?; cat $(1)/grade.log; test $$status -eq 0
endef

.PHONY: atpg atpg-port atpg-ports-driven atpg-engine atpg-test

atpg-engine: $(ATPG_ENGINE)

$(ATPG_ENGINE): $(ATPG_SOURCES)
	mkdir -p $(dir $@)
	g++ -O2 -std=c++17 -Wall -pthread -o $@ atpg/engine/*.cpp

# The run time of the whole target is written beside the coverage. $(1) is
# the output folder, $(2) the port mode (x or driven). The figures with the
# ports driven are reported beside the primary ones and carry no target.
define atpg_block
	mkdir -p $(1)
	start=$$(date +%s); \
	python3 atpg/netlist.py $(ATPG_LIBERTY) --verilog $(ATPG_INPUT)/eca/6_final.v --verilog $(ATPG_INPUT)/eca_port/6_final.v \
	  --top eca --chains $(ATPG_INPUT)/eca/scan_chains.txt --partition-chains $(ATPG_INPUT)/eca_port/scan_chains.txt \
	  --output $(1)/eca.model && \
	$(ATPG_ENGINE) --model $(1)/eca.model --out $(1) --threads $(THREADS) $(ATPG_TOP_SETTINGS) --ports $(2) \
	  $(ATPG_BUDGETS) > $(1)/engine.log 2>&1; \
	status=$$?; cat $(1)/engine.log; test $$status -eq 0 && \
	$(call atpg_grade,$(1),eca.model,$(ATPG_TOP_SETTINGS) --ports $(2),$(ATPG_TAP),$(THREADS)) && \
	python3 atpg/stil.py --model $(1)/eca.model --title "eca scan patterns" $(call ATPG_STIL_FILES,$(1),hclk) && \
	echo "run $$(( $$(date +%s) - start )) s on $(THREADS) threads" > $(1)/run_time.txt && \
	python3 atpg/coverage.py --folder $(1) --netlist $(ATPG_INPUT)/eca/6_final.v --run-time $(1)/run_time.txt \
	  --ports $(2) --patterns $(1)/patterns_*.txt --output $(1)/coverage.txt
endef

atpg: $(ATPG_ENGINE)
	$(call atpg_block,$(ATPG_DIR),$(ATPG_PORTS))

atpg-ports-driven: $(ATPG_ENGINE)
	$(call atpg_block,$(ATPG_DRIVEN_DIR),driven)

atpg-port: $(ATPG_ENGINE)
	mkdir -p $(ATPG_PORT_DIR)
	start=$$(date +%s); \
	python3 atpg/netlist.py $(ATPG_LIBERTY) --verilog $(ATPG_INPUT)/eca_port/6_final.v \
	  --top eca_port --chains $(ATPG_INPUT)/eca_port/scan_chains.txt --output $(ATPG_PORT_DIR)/eca_port.model && \
	$(ATPG_ENGINE) --model $(ATPG_PORT_DIR)/eca_port.model --out $(ATPG_PORT_DIR) --threads $(THREADS) $(ATPG_PORT_SETTINGS) \
	  --ports $(ATPG_PORTS) $(ATPG_BUDGETS) > $(ATPG_PORT_DIR)/engine.log 2>&1; \
	status=$$?; cat $(ATPG_PORT_DIR)/engine.log; test $$status -eq 0 && \
	python3 atpg/stil.py --model $(ATPG_PORT_DIR)/eca_port.model --title "eca_port scan patterns" $(call ATPG_STIL_FILES,$(ATPG_PORT_DIR),) && \
	echo "run $$(( $$(date +%s) - start )) s on $(THREADS) threads" > $(ATPG_PORT_DIR)/run_time.txt && \
	python3 atpg/coverage.py --folder $(ATPG_PORT_DIR) --netlist $(ATPG_INPUT)/eca_port/6_final.v --run-time $(ATPG_PORT_DIR)/run_time.txt \
	  --ports $(ATPG_PORTS) --patterns $(ATPG_PORT_DIR)/patterns_*.txt --output $(ATPG_PORT_DIR)/coverage.txt

# UNIT TESTS
# The small circuit's faults, classes, statuses and responses are checked
# against an independent enumeration and reference model, with the ports at X
# (small_expected.txt) and driven (small_expected_driven.txt). Each check is
# then shown to fail on a bad input, each in a folder of its own:
# - function: a Liberty copy in which nand2 has lost its inversion
# - dropped: a fault list with one fault dropped
# - chain: a netlist with chain 0 cut
# - input: a capture pattern that drives the functional input a
# - output: a capture pattern that strobes the functional output y
# - class: b, y and z taken as tester pins, so the ports' faults become
#   logic, and u18's, blocked by scan_en in capture, untestable
# - spare: the unused spare cell's output connected to b5, so its faults stay
#   in the count
# - macro: the run with a failing macro without its annotation, so that it is
#   graded and u18's faults, which only it detects, are counted detected
# - hold: the scan output gate's register not held, so scan_out[2] is X
ATPG_TEST_TESTER := --tester-pin clk --tester-pin rst_n --tester-pin scan_en --tester-pin 'scan_in*' --tester-pin 'scan_out*'
ATPG_TEST_HOLD := --hold-capture open_reg/Q=1 --hold-shift open_reg/Q=1
ATPG_TEST_SETTINGS := --clock clk --capture scan_en=0 --capture rst_n=1 --shift scan_en=1 --shift rst_n=1 $(ATPG_TEST_TESTER)
ATPG_TEST_CHECK := python3 atpg/tests/check.py --verilog atpg/tests/small.v --capture scan_en=0 --capture rst_n=1 --hold open_reg/Q=1 \
  --tester-pin clk --tester-pin rst_n --tester-pin scan_en --tester-pin 'scan_in*' --tester-pin 'scan_out*'
ATPG_TEST_X := $(ATPG_TEST_CHECK) --ports x --expected atpg/tests/small_expected.txt
ATPG_TEST_DRIVEN := $(ATPG_TEST_CHECK) --ports driven --expected atpg/tests/small_expected_driven.txt
# $(1) folder, $(2) Liberty, $(3) netlist, $(4) further engine options
ATPG_TEST_TAP := atpg/tests/small_tap.stil atpg/tests/small_tap_fail.stil
atpg_test_grade = $(call atpg_grade,$(1),small.model,$(ATPG_TEST_SETTINGS) $(ATPG_TEST_HOLD) --ports x,$(2),$(CI_THREADS))
atpg_test_run = python3 atpg/netlist.py --liberty $(2) --verilog $(3) --top small --chains atpg/tests/small_chains.txt \
  --output $(1)/small.model && \
  $(ATPG_ENGINE) --model $(1)/small.model --out $(1) --threads $(CI_THREADS) $(ATPG_TEST_SETTINGS) $(4) > $(1)/engine.log 2>&1

.PHONY: atpg-test-good atpg-test-bad
atpg-test: atpg-test-good atpg-test-bad

atpg-test-good: $(ATPG_ENGINE)
	rm -rf $(ATPG_TEST_DIR)/good $(ATPG_TEST_DIR)/good_driven
	mkdir -p $(ATPG_TEST_DIR)/good $(ATPG_TEST_DIR)/good_driven
	$(call atpg_test_run,$(ATPG_TEST_DIR)/good,$(STD_LIB_typ),atpg/tests/small.v,$(ATPG_TEST_HOLD) --ports x) \
	  || { cat $(ATPG_TEST_DIR)/good/engine.log; exit 1; }
	$(call atpg_test_grade,$(ATPG_TEST_DIR)/good,$(ATPG_TEST_TAP))
	grep -q "small_tap_fail.program: a run with a failing macro, not graded" $(ATPG_TEST_DIR)/good/grade.log
	$(ATPG_TEST_X) --model $(ATPG_TEST_DIR)/good/small.model --folder $(ATPG_TEST_DIR)/good
	$(call atpg_test_run,$(ATPG_TEST_DIR)/good_driven,$(STD_LIB_typ),atpg/tests/small.v,$(ATPG_TEST_HOLD) --ports driven) \
	  || { cat $(ATPG_TEST_DIR)/good_driven/engine.log; exit 1; }
	$(ATPG_TEST_DRIVEN) --model $(ATPG_TEST_DIR)/good_driven/small.model --folder $(ATPG_TEST_DIR)/good_driven
	python3 atpg/stil.py --model $(ATPG_TEST_DIR)/good/small.model --title "small" \
	  $(ATPG_TEST_DIR)/good/patterns_chain.txt $(ATPG_TEST_DIR)/good/chain.stil \
	  $(ATPG_TEST_DIR)/good/patterns_sa_clk.txt $(ATPG_TEST_DIR)/good/sa_clk.stil
	grep -q '^  Ann {\* pattern sa_clk_000000 \*}' $(ATPG_TEST_DIR)/good/sa_clk.stil
	grep -q '"scan_in\[0\]" = 001100;' $(ATPG_TEST_DIR)/good/chain.stil

ATPG_COMMA := ,
# A bad input's command must fail, and its log ($(4), else its output $(2))
# must hold the line that names the cause.
atpg_test_fails = ! ( $(1) ) > $(2) 2>&1 && grep -q $(3) $(or $(4),$(2)) \
  || { echo "atpg-test-bad: $(2) does not fail as it should"; cat $(2) $(4); exit 1; }

atpg-test-bad: atpg-test-good
	rm -rf $(addprefix $(ATPG_TEST_DIR)/bad_,function dropped chain input output class spare macro hold)
	mkdir -p $(addprefix $(ATPG_TEST_DIR)/bad_,function dropped chain input output class spare macro hold)
	python3 atpg/tests/bad_liberty.py $(STD_LIB_typ) $(ATPG_TEST_DIR)/bad_function/nand_as_and.lib sg13g2_nand2_1 '(A*B)'
	$(call atpg_test_run,$(ATPG_TEST_DIR)/bad_function,$(ATPG_TEST_DIR)/bad_function/nand_as_and.lib,atpg/tests/small.v,$(ATPG_TEST_HOLD) --ports x)
	$(call atpg_test_fails,$(ATPG_TEST_X) --model $(ATPG_TEST_DIR)/bad_function/small.model --folder $(ATPG_TEST_DIR)/bad_function,\
	  $(ATPG_TEST_DIR)/bad_function/check.log,"differs from the reference model")
	grep -v ' u2/B sa1 ' $(ATPG_TEST_DIR)/good/faults_stuck.txt > $(ATPG_TEST_DIR)/bad_dropped/faults_stuck.txt
	$(call atpg_test_fails,$(ATPG_TEST_X) --model $(ATPG_TEST_DIR)/good/small.model --folder $(ATPG_TEST_DIR)/good \
	  --fault-list $(ATPG_TEST_DIR)/bad_dropped/faults_stuck.txt,$(ATPG_TEST_DIR)/bad_dropped/check.log,\
	  "^FAIL stuck: fault missing from the list: u2/B sa1")
	sed 's/\.SCD(qa1)/.SCD(low)/' atpg/tests/small.v > $(ATPG_TEST_DIR)/bad_chain/cut.v
	$(call atpg_test_fails,$(call atpg_test_run,$(ATPG_TEST_DIR)/bad_chain,$(STD_LIB_typ),$(ATPG_TEST_DIR)/bad_chain/cut.v,$(ATPG_TEST_HOLD) --ports x),\
	  $(ATPG_TEST_DIR)/bad_chain/run.log,"^ERROR chain 0 broken between cell 2 (a1) and cell 3 (a2)",$(ATPG_TEST_DIR)/bad_chain/engine.log)
	cp $(ATPG_TEST_DIR)/good/faults_* $(ATPG_TEST_DIR)/good/patterns_* $(ATPG_TEST_DIR)/bad_input/
	python3 atpg/tests/bad_patterns.py $(ATPG_TEST_DIR)/good/small.model $(ATPG_TEST_DIR)/bad_input/patterns_sa_clk.txt input a 1
	$(call atpg_test_fails,$(ATPG_TEST_X) --model $(ATPG_TEST_DIR)/good/small.model --folder $(ATPG_TEST_DIR)/bad_input,\
	  $(ATPG_TEST_DIR)/bad_input/check.log,"^FAIL sa_clk_000000: functional input a is driven in capture")
	cp $(ATPG_TEST_DIR)/good/faults_* $(ATPG_TEST_DIR)/good/patterns_* $(ATPG_TEST_DIR)/bad_output/
	python3 atpg/tests/bad_patterns.py $(ATPG_TEST_DIR)/good/small.model $(ATPG_TEST_DIR)/bad_output/patterns_sa_clk.txt output y H
	$(call atpg_test_fails,$(ATPG_TEST_X) --model $(ATPG_TEST_DIR)/good/small.model --folder $(ATPG_TEST_DIR)/bad_output,\
	  $(ATPG_TEST_DIR)/bad_output/check.log,"^FAIL sa_clk_000000: functional output y is strobed")
	$(call atpg_test_run,$(ATPG_TEST_DIR)/bad_class,$(STD_LIB_typ),atpg/tests/small.v,$(ATPG_TEST_HOLD) --ports x --tester-pin b --tester-pin y --tester-pin z)
	$(call atpg_test_fails,$(ATPG_TEST_X) --model $(ATPG_TEST_DIR)/bad_class/small.model --folder $(ATPG_TEST_DIR)/bad_class,\
	  $(ATPG_TEST_DIR)/bad_class/check.log,"^FAIL stuck: u6/A sa0 should be class ports$(ATPG_COMMA) is logic")
	grep -q "^FAIL stuck: u18/A sa1 should be UD, is UT" $(ATPG_TEST_DIR)/bad_class/check.log
	sed 's/\.CLK(gated_clk), \.D(n16)/.CLK(gated_clk), .D(spare_y)/' atpg/tests/small.v > $(ATPG_TEST_DIR)/bad_spare/connected.v
	! cmp -s atpg/tests/small.v $(ATPG_TEST_DIR)/bad_spare/connected.v
	$(call atpg_test_run,$(ATPG_TEST_DIR)/bad_spare,$(STD_LIB_typ),$(ATPG_TEST_DIR)/bad_spare/connected.v,$(ATPG_TEST_HOLD) --ports x)
	$(call atpg_test_fails,$(ATPG_TEST_X) --verilog $(ATPG_TEST_DIR)/bad_spare/connected.v \
	  --model $(ATPG_TEST_DIR)/bad_spare/small.model --folder $(ATPG_TEST_DIR)/bad_spare,\
	  $(ATPG_TEST_DIR)/bad_spare/check.log,"^FAIL stuck: spare_nand/Y sa0 should be UT$(ATPG_COMMA) is DT")
	cp $(ATPG_TEST_DIR)/good/small.model $(ATPG_TEST_DIR)/bad_macro/
	cp $(ATPG_TEST_DIR)/good/faults_* $(ATPG_TEST_DIR)/good/patterns_* $(ATPG_TEST_DIR)/bad_macro/
	sed '/Ann {\* sram stuck-at/d' atpg/tests/small_tap_fail.stil > $(ATPG_TEST_DIR)/bad_macro/small_tap_fail.stil
	! cmp -s atpg/tests/small_tap_fail.stil $(ATPG_TEST_DIR)/bad_macro/small_tap_fail.stil
	$(call atpg_test_grade,$(ATPG_TEST_DIR)/bad_macro,$(ATPG_TEST_DIR)/bad_macro/small_tap_fail.stil)
	$(call atpg_test_fails,$(ATPG_TEST_X) --model $(ATPG_TEST_DIR)/bad_macro/small.model --folder $(ATPG_TEST_DIR)/bad_macro,\
	  $(ATPG_TEST_DIR)/bad_macro/check.log,"^FAIL stuck: u18/A sa1 should be UD$(ATPG_COMMA) is DJ")
	$(call atpg_test_fails,$(call atpg_test_run,$(ATPG_TEST_DIR)/bad_hold,$(STD_LIB_typ),atpg/tests/small.v,--ports x),\
	  $(ATPG_TEST_DIR)/bad_hold/run.log,"^ERROR chain 2: the flush unloads X at shift",$(ATPG_TEST_DIR)/bad_hold/engine.log)
	@echo "atpg-test: the good circuit passes in both port modes and each bad input fails as it should"
