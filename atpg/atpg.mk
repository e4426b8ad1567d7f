# SCAN TEST PATTERNS
# make atpg reads the final netlists of ATPG_INPUT and writes the patterns,
# fault lists and coverage of the whole block to ATPG_DIR. make atpg-port does
# the partition alone, with its own ports as the primary inputs and outputs.
# make atpg-test runs the unit tests on the small circuits in atpg/tests.
ATPG_INPUT ?= $(BUILD)
ATPG_DIR ?= $(BUILD)/atpg
ATPG_PORT_DIR ?= $(ATPG_DIR)/eca_port
ATPG_TEST_DIR ?= $(BUILD)/atpg_test
ATPG_ENGINE := $(BUILD)/atpg_bin/atpg_engine
ATPG_SOURCES := $(wildcard atpg/engine/*.cpp atpg/engine/*.h)
ATPG_SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
ATPG_LIBERTY := --liberty $(STD_LIB_typ) --macro-liberty $(call SRAM_LIB_typ,$(ATPG_SRAM))

# Work limits: z3 calls on what PODEM aborted (SAT) and on what it left
# blocked by X (proof), per fault model, and z3's resource limit per call.
# They make a run repeat. The time budgets in seconds only guard against a
# run that does not converge, and the log says when one cuts.
ATPG_SAT_CALLS ?= 4000
ATPG_TRANSITION_SAT_CALLS ?= 12000
ATPG_PROOF_CALLS ?= 3000
ATPG_TRANSITION_PROOF_CALLS ?= 1000
ATPG_Z3_LIMIT ?= 3000000
ATPG_BUDGET ?= 2400
ATPG_TRANSITION_BUDGET ?= 2400
ATPG_SAT_BUDGET ?= 1800
ATPG_PROOF_BUDGET ?= 600
ATPG_BUDGETS = --sat-calls $(ATPG_SAT_CALLS) --transition-sat-calls $(ATPG_TRANSITION_SAT_CALLS) \
  --proof-calls $(ATPG_PROOF_CALLS) --transition-proof-calls $(ATPG_TRANSITION_PROOF_CALLS) --z3-limit $(ATPG_Z3_LIMIT) \
  --budget $(ATPG_BUDGET) --transition-budget $(ATPG_TRANSITION_BUDGET) \
  --sat-budget $(ATPG_SAT_BUDGET) --proof-budget $(ATPG_PROOF_BUDGET)

# TEST-MODE SETTINGS
# As in the TEST CONTROL sections of the constraints: the partition's own
# test_mode, scan_en and resets at its ports, and at the top test_mode and
# scan_en_int held at the output of the sequencer's driver. The TAP's inputs
# stay as test_setup leaves them.
ATPG_PORT_SETTINGS := --clock clk \
  --capture test_mode=1 --capture scan_en=0 --capture rst_n=1 --capture test_rst_n=1 \
  --shift test_mode=1 --shift scan_en=1 --shift rst_n=1 --shift test_rst_n=1
ATPG_TOP_SETTINGS := --clock clk --clock hclk --clock tck --tck-output tdo --partition u_port \
  --capture scan_en=0 --capture rst_n=1 --capture hresetn=1 --capture tck=0 --capture tms=0 --capture trst_n=1 \
  --shift scan_en=1 --shift rst_n=1 --shift hresetn=1 --shift tck=0 --shift tms=0 --shift trst_n=1 \
  --hold-capture test_mode=1 --hold-capture scan_en_int=0 --hold-shift test_mode=1 --hold-shift scan_en_int=1
# The contract takes the SRAM read outputs as 0 after test_setup. ATPG_MACRO_READ=x
# masks them instead, for a pattern set that holds whatever the macros last read.
ATPG_MACRO_READ ?= zero
ifeq ($(ATPG_MACRO_READ),x)
ATPG_TOP_SETTINGS += --macro-read-x
ATPG_PORT_SETTINGS += --macro-read-x
endif
ATPG_STIL_FILES = $(1)/patterns_chain.txt $(1)/chain.stil $(1)/patterns_sa_clk.txt $(1)/sa_clk.stil \
  $(if $(2),$(1)/patterns_sa_hclk.txt $(1)/sa_hclk.stil) $(1)/patterns_tr_clk.txt $(1)/tr_clk.stil

.PHONY: atpg atpg-port atpg-engine atpg-test

atpg-engine: $(ATPG_ENGINE)

$(ATPG_ENGINE): $(ATPG_SOURCES)
	mkdir -p $(dir $@)
	g++ -O2 -std=c++17 -Wall -pthread -o $@ atpg/engine/*.cpp

# The run time of the whole target is written beside the coverage.
atpg: $(ATPG_ENGINE)
	mkdir -p $(ATPG_DIR)
	start=$$(date +%s); \
	python3 atpg/netlist.py $(ATPG_LIBERTY) --verilog $(ATPG_INPUT)/eca/6_final.v --verilog $(ATPG_INPUT)/eca_port/6_final.v \
	  --top eca --chains $(ATPG_INPUT)/eca/scan_chains.txt --partition-chains $(ATPG_INPUT)/eca_port/scan_chains.txt \
	  --output $(ATPG_DIR)/eca.model && \
	$(ATPG_ENGINE) --model $(ATPG_DIR)/eca.model --out $(ATPG_DIR) --threads $(THREADS) $(ATPG_TOP_SETTINGS) \
	  $(ATPG_BUDGETS) > $(ATPG_DIR)/engine.log 2>&1; \
	status=$$?; cat $(ATPG_DIR)/engine.log; test $$status -eq 0 && \
	python3 atpg/stil.py --model $(ATPG_DIR)/eca.model --title "eca scan patterns" $(call ATPG_STIL_FILES,$(ATPG_DIR),hclk) && \
	echo "run $$(( $$(date +%s) - start )) s on $(THREADS) threads" > $(ATPG_DIR)/run_time.txt && \
	python3 atpg/coverage.py --folder $(ATPG_DIR) --netlist $(ATPG_INPUT)/eca/6_final.v --run-time $(ATPG_DIR)/run_time.txt \
	  --patterns $(ATPG_DIR)/patterns_*.txt --output $(ATPG_DIR)/coverage.txt

atpg-port: $(ATPG_ENGINE)
	mkdir -p $(ATPG_PORT_DIR)
	start=$$(date +%s); \
	python3 atpg/netlist.py $(ATPG_LIBERTY) --verilog $(ATPG_INPUT)/eca_port/6_final.v \
	  --top eca_port --chains $(ATPG_INPUT)/eca_port/scan_chains.txt --output $(ATPG_PORT_DIR)/eca_port.model && \
	$(ATPG_ENGINE) --model $(ATPG_PORT_DIR)/eca_port.model --out $(ATPG_PORT_DIR) --threads $(THREADS) $(ATPG_PORT_SETTINGS) \
	  $(ATPG_BUDGETS) > $(ATPG_PORT_DIR)/engine.log 2>&1; \
	status=$$?; cat $(ATPG_PORT_DIR)/engine.log; test $$status -eq 0 && \
	python3 atpg/stil.py --model $(ATPG_PORT_DIR)/eca_port.model --title "eca_port scan patterns" $(call ATPG_STIL_FILES,$(ATPG_PORT_DIR),) && \
	echo "run $$(( $$(date +%s) - start )) s on $(THREADS) threads" > $(ATPG_PORT_DIR)/run_time.txt && \
	python3 atpg/coverage.py --folder $(ATPG_PORT_DIR) --netlist $(ATPG_INPUT)/eca_port/6_final.v --run-time $(ATPG_PORT_DIR)/run_time.txt \
	  --patterns $(ATPG_PORT_DIR)/patterns_*.txt --output $(ATPG_PORT_DIR)/coverage.txt

# UNIT TESTS
# The small circuit's faults, statuses and responses are checked against an
# independent enumeration and reference model. Each check is then shown to
# fail on a bad input: a Liberty copy in which nand2 has lost its inversion,
# a fault list with one fault dropped, and a netlist with chain 0 cut.
ATPG_TEST_SETTINGS := --clock clk --capture scan_en=0 --capture rst_n=1 --shift scan_en=1 --shift rst_n=1
ATPG_TEST_CHECK := python3 atpg/tests/check.py --verilog atpg/tests/small.v --expected atpg/tests/small_expected.txt \
  --capture scan_en=0 --capture rst_n=1
atpg_test_run = python3 atpg/netlist.py --liberty $(2) --verilog $(3) --top small --chains atpg/tests/small_chains.txt \
  --output $(1)/small.model && \
  $(ATPG_ENGINE) --model $(1)/small.model --out $(1) --threads $(CI_THREADS) $(ATPG_TEST_SETTINGS) > $(1)/engine.log 2>&1

.PHONY: atpg-test-good atpg-test-bad
atpg-test: atpg-test-good atpg-test-bad

atpg-test-good: $(ATPG_ENGINE)
	mkdir -p $(ATPG_TEST_DIR)/good
	$(call atpg_test_run,$(ATPG_TEST_DIR)/good,$(STD_LIB_typ),atpg/tests/small.v) || { cat $(ATPG_TEST_DIR)/good/engine.log; exit 1; }
	$(ATPG_TEST_CHECK) --model $(ATPG_TEST_DIR)/good/small.model --folder $(ATPG_TEST_DIR)/good
	python3 atpg/stil.py --model $(ATPG_TEST_DIR)/good/small.model --title "small" \
	  $(ATPG_TEST_DIR)/good/patterns_chain.txt $(ATPG_TEST_DIR)/good/chain.stil \
	  $(ATPG_TEST_DIR)/good/patterns_sa_clk.txt $(ATPG_TEST_DIR)/good/sa_clk.stil
	grep -q '^  Ann {\* pattern sa_clk_000000 \*}' $(ATPG_TEST_DIR)/good/sa_clk.stil
	grep -q '"scan_in\[0\]" = 001100;' $(ATPG_TEST_DIR)/good/chain.stil

atpg-test-bad: atpg-test-good
	mkdir -p $(ATPG_TEST_DIR)/function $(ATPG_TEST_DIR)/chain
	python3 atpg/tests/bad_liberty.py $(STD_LIB_typ) $(ATPG_TEST_DIR)/function/nand_as_and.lib sg13g2_nand2_1 '(A*B)'
	$(call atpg_test_run,$(ATPG_TEST_DIR)/function,$(ATPG_TEST_DIR)/function/nand_as_and.lib,atpg/tests/small.v)
	! $(ATPG_TEST_CHECK) --model $(ATPG_TEST_DIR)/function/small.model --folder $(ATPG_TEST_DIR)/function \
	  > $(ATPG_TEST_DIR)/function/check.log
	grep -q "differs from the reference model" $(ATPG_TEST_DIR)/function/check.log
	grep -v ' u2/B sa1 ' $(ATPG_TEST_DIR)/good/faults_stuck.txt > $(ATPG_TEST_DIR)/dropped.txt
	! $(ATPG_TEST_CHECK) --model $(ATPG_TEST_DIR)/good/small.model --folder $(ATPG_TEST_DIR)/good \
	  --fault-list $(ATPG_TEST_DIR)/dropped.txt > $(ATPG_TEST_DIR)/dropped.log
	grep -q "^FAIL stuck: fault missing from the list: u2/B sa1" $(ATPG_TEST_DIR)/dropped.log
	sed 's/\.SCD(qa1)/.SCD(low)/' atpg/tests/small.v > $(ATPG_TEST_DIR)/chain/cut.v
	! ( $(call atpg_test_run,$(ATPG_TEST_DIR)/chain,$(STD_LIB_typ),$(ATPG_TEST_DIR)/chain/cut.v) )
	grep -q "^ERROR chain 0 broken between cell 2 (a1) and cell 3 (a2)" $(ATPG_TEST_DIR)/chain/engine.log
	@echo "atpg-test: the good circuit passes and each bad input fails as it should"
