# SCAN STITCHING
# Chains are stitched on the placed database of each level, the partition
# first, since the top's definition takes the partition's segments. The clock
# tree starts from the stitched database.
SCAN_LEVELS := eca_port eca
CTS_INPUT := 3_scan
eca_port_SCAN_INPUTS :=
eca_SCAN_INPUTS := $(BUILD)/eca_port/scan_chains.txt

define scan_rules
$$(BUILD)/$(1)/3_scan.stamp: $$(BUILD)/$(1)/3_place.odb $$($(1)_SCAN_INPUTS) FORCE
	@$$(FLOW_DIR)/stamp.sh $$@ "$$(OPENROAD_VERSION)" $$(FLOW_DIR)/common.tcl $$(FLOW_DIR)/scan_stitch.tcl $$(FLOW_DIR)/scan_order.py \
	  $$($(1)_SDC) $$< $$($(1)_SCAN_INPUTS)

$$(BUILD)/$(1)/3_scan.odb: $$(BUILD)/$(1)/3_scan.stamp
	$$($(1)_ENV) PARTITION_CHAINS=$$(BUILD)/eca_port/scan_chains.txt \
	  $$($(1)_OPENROAD) -log $$(BUILD)/$(1)/logs/3_scan.log $$(FLOW_DIR)/scan_stitch.tcl

$$(BUILD)/$(1)/scan_chains.txt: $$(BUILD)/$(1)/3_scan.odb

CTS_INPUT_$(1) := $$(BUILD)/$(1)/3_scan.odb

.PHONY: scan-$(1)
scan-$(1): $$(BUILD)/$(1)/3_scan.odb
endef

$(foreach level,$(SCAN_LEVELS),$(eval $(call scan_rules,$(level))))

# SCAN CHECKS
# Chains, hops and lockups are traced in each level's database. The shift
# simulations drive the partition's pins, and the block's pins with the
# partitions as their stitched netlists.
SCAN_CHECK_DIR := $(BUILD)/scan_check
SCAN_CHECK_OPENROAD = openroad -no_init -exit -threads 1
SCAN_SIM_THREADS ?= 3
FLUSH_RTL ?= rtl/eca_test_ctrl.sv
scan_chain_check = CHECK_LEVEL=$(1) SCAN_CHAINS=$($(1)_SCAN_CHAINS) CHECK_ODB=$(2) CHECK_CHAINS=$(3) \
  PARTITION_CHAINS=$(4) PARTITION_ODB=$(BUILD)/eca_port/6_final.odb MACRO_LEFS="$($(1)_MACRO_LEFS)" FLUSH_RTL=$(if $(6),$(6),$(FLUSH_RTL)) \
  $(SCAN_CHECK_OPENROAD) -log $(SCAN_CHECK_DIR)/$(5).log checks/scan_chains.tcl
scan_shift_check = SCAN_CHECK_DIR=$(SCAN_CHECK_DIR)/$(1) LIB_SLOW=$(STD_LIB_slow) SRAM_LIBS="$(eca_port_SRAM_LIBS_slow)" \
  THREADS=$(SCAN_SIM_THREADS) checks/scan_shift.sh $(2) $(3) $(4) $(5)
scan_break = CHECK_ODB=$(1) BAD_ODB=$(2) CHECK_CHAINS=$(3) BREAK_CHAIN=$(4) SKIP=$(5) MACRO_LEFS="$(6)" \
  $(SCAN_CHECK_OPENROAD) -log $(dir $(2))/break.log checks/scan_break.tcl

.PHONY: check-scan check-scan-chains check-scan-shift check-scan-bad

check-scan: check-scan-chains check-scan-shift

# Chains are traced in the final databases, since the tree, repair and
# legalization still move the flops after stitching.
check-scan-chains: $(BUILD)/eca_port/6_final.odb $(BUILD)/eca/6_final.odb
	mkdir -p $(SCAN_CHECK_DIR)
	$(call scan_chain_check,eca_port,$(BUILD)/eca_port/6_final.odb,$(BUILD)/eca_port/scan_chains.txt,,chains_eca_port)
	$(call scan_chain_check,eca,$(BUILD)/eca/6_final.odb,$(BUILD)/eca/scan_chains.txt,$(BUILD)/eca_port/scan_chains.txt,chains_eca)

# The shift simulations run the final netlists against the scan chain
# definitions of the hand-off (flow/scan_def.tcl).
HANDOFF_DIR ?= $(BUILD)/handoff
SCAN_DEFINITION_eca_port := $(HANDOFF_DIR)/eca_port/eca_port_scan_chains.txt
SCAN_DEFINITION_eca := $(HANDOFF_DIR)/eca/eca_scan_chains.txt

check-scan-shift: $(SCAN_DEFINITION_eca_port) $(SCAN_DEFINITION_eca)
	$(call scan_shift_check,eca_port,eca_port,$(BUILD)/eca_port/6_final.odb,$(SCAN_DEFINITION_eca_port),)
	$(call scan_shift_check,eca,eca,$(BUILD)/eca/6_final.odb,$(SCAN_DEFINITION_eca),$(BUILD)/eca_port/6_final.odb)

# The same checks on broken copies. In the partition, segment 0 skips its
# 100th flop and segment 1 ends on a lockup latch. In the top, chain 5
# skips its 10th top flop, chain 1 has lost the latch after its partition
# segment, the chain that changes clock its lockup latch, and scan_out[0]'s
# gate opens with test mode alone. Each check must fail on its own fault;
# the shift simulation must fail in the chain of the flop that now follows
# the hclk chain's end, which the broken copy's log names.
SCAN_BAD_ODB := $(SCAN_CHECK_DIR)/bad/3_scan.odb
SCAN_BAD_TOP_ODB := $(SCAN_CHECK_DIR)/bad_top/3_scan.odb

$(SCAN_BAD_ODB): $(BUILD)/eca_port/3_scan.odb checks/scan_break.tcl
	mkdir -p $(dir $@)
	$(call scan_break,$<,$@,$(BUILD)/eca_port/scan_chains.txt,0,99,$(eca_port_MACRO_LEFS))

$(SCAN_BAD_TOP_ODB): $(BUILD)/eca/3_scan.odb checks/scan_break.tcl
	mkdir -p $(dir $@)
	$(call scan_break,$<,$@,$(BUILD)/eca/scan_chains.txt,5,9,$(eca_MACRO_LEFS))

# A broken definition of the top swaps the top's cells at positions 700 and
# 800 of chain 3 and gives chain 5 one flop less. The shift simulation must
# fail on both.
SCAN_BAD_DEFINITION := $(SCAN_CHECK_DIR)/bad_definition/eca_scan_chains.txt

$(SCAN_BAD_DEFINITION): $(SCAN_DEFINITION_eca)
	mkdir -p $(dir $@)
	awk '$$1 == "chain" { chain = $$2; if (chain == 5) $$NF = $$NF - 1 } \
	  chain == 3 && $$2 == "flop" && ($$1 == 700 || $$1 == 800) { cell[$$1] = $$4 } \
	  { line[NR] = $$0; chains[NR] = chain } \
	  END { for (i = 1; i <= NR; i++) { \
	    n = split(line[i], words, " "); \
	    if (chains[i] == 3 && n == 6 && words[2] == "flop" && (words[1] == 700 || words[1] == 800)) \
	      line[i] = "  " words[1] " flop " words[3] " " cell[words[1] == 700 ? 800 : 700] " " words[5] " " words[6]; \
	    print line[i] } }' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 3

# A copy of the top with u_port0 moved 30 um north: its flops and pins move
# with it, the top's latches stay, so only the hops across the partition's
# edge may fail, and at least one of them must (chain 2's exit, 131.5 um
# on release 1.0's databases, read 161.5 um moved; on release 1.1 three hops
# of chains 1 and 2 fail). The figures follow the layout, so only the kind of
# failure is checked.
SCAN_BAD_BOUNDARY_ODB := $(SCAN_CHECK_DIR)/bad_boundary/6_final.odb

$(SCAN_BAD_BOUNDARY_ODB): $(BUILD)/eca/6_final.odb checks/move_partition.tcl
	mkdir -p $(dir $@)
	CHECK_ODB=$< BAD_ODB=$@ MOVE_INSTANCE=u_port0 MOVE_X=0 MOVE_Y=30 \
	  $(SCAN_CHECK_OPENROAD) -log $(dir $@)/move.log checks/move_partition.tcl

.PHONY: check-scan-boundary-bad
check-scan-boundary-bad: $(SCAN_BAD_BOUNDARY_ODB)
	! $(call scan_chain_check,eca,$<,$(BUILD)/eca/scan_chains.txt,$(BUILD)/eca_port/scan_chains.txt,bad_boundary/chains)
	grep -q "^FAIL chain [0-9]*: hop of [0-9.]* um across the partition's edge" $(SCAN_CHECK_DIR)/bad_boundary/chains.log
	test -z "$$(grep '^FAIL ' $(SCAN_CHECK_DIR)/bad_boundary/chains.log | grep -v 'across the partition.s edge')"

# A copy of the sequencer whose flush is one shift short of the longest
# chain: the chain check of the good top must fail on it alone.
SCAN_BAD_FLUSH := $(SCAN_CHECK_DIR)/bad_flush/eca_test_ctrl.sv

.PHONY: check-scan-flush-bad
check-scan-flush-bad: $(BUILD)/eca/6_final.odb
	mkdir -p $(dir $(SCAN_BAD_FLUSH))
	awk '/localparam int FLUSH_CYCLES/ { sub(/[0-9]+;/, ($$NF + 0 - 1) ";") } { print }' rtl/eca_test_ctrl.sv > $(SCAN_BAD_FLUSH)
	test $$(diff rtl/eca_test_ctrl.sv $(SCAN_BAD_FLUSH) | grep -c '^>') -eq 1
	! $(call scan_chain_check,eca,$<,$(BUILD)/eca/scan_chains.txt,$(BUILD)/eca_port/scan_chains.txt,bad_flush/chains_eca,$(SCAN_BAD_FLUSH))
	grep -q "^FAIL FLUSH_CYCLES is [0-9]* in .*, the longest chain [0-9]*" $(SCAN_CHECK_DIR)/bad_flush/chains_eca.log
	test -z "$$(grep '^FAIL ' $(SCAN_CHECK_DIR)/bad_flush/chains_eca.log | grep -v 'FLUSH_CYCLES')"

check-scan-bad: $(SCAN_BAD_ODB) $(SCAN_BAD_TOP_ODB) $(SCAN_BAD_DEFINITION) check-scan-boundary-bad check-scan-flush-bad
	! $(call scan_chain_check,eca_port,$(SCAN_BAD_ODB),$(BUILD)/eca_port/scan_chains.txt,,chains_bad)
	grep -q "definition gives length" $(SCAN_CHECK_DIR)/chains_bad.log
	grep -q "segment 1: lockup latch scan_lockup_bad_1 inside the partition" $(SCAN_CHECK_DIR)/chains_bad.log
	! $(call scan_shift_check,bad,eca_port,$(SCAN_BAD_ODB),$(SCAN_DEFINITION_eca_port),)
	grep -q "SCAN SHIFT FAIL" $(SCAN_CHECK_DIR)/bad/shift.log
	! $(call scan_chain_check,eca,$(SCAN_BAD_TOP_ODB),$(BUILD)/eca/scan_chains.txt,$(BUILD)/eca_port/scan_chains.txt,chains_bad_top)
	grep -q "chain 5: the definition gives length" $(SCAN_CHECK_DIR)/chains_bad_top.log
	grep -q "without a lockup latch" $(SCAN_CHECK_DIR)/chains_bad_top.log
	grep -q "chain 1: no lockup latch after the partition's segment" $(SCAN_CHECK_DIR)/chains_bad_top.log
	grep -q "follows an hclk flop" $(SCAN_CHECK_DIR)/chains_bad_top.log
	! $(call scan_shift_check,bad_top,eca,$(SCAN_BAD_TOP_ODB),$(SCAN_DEFINITION_eca),$(BUILD)/eca_port/3_scan.odb)
	grep -Eq "^chain 5 (cycle|position)" $(SCAN_CHECK_DIR)/bad_top/shift.log
	follower=$$(sed -n 's/^\(\S*\) follows .*, and .*/\1/p' $(SCAN_CHECK_DIR)/bad_top/break.log); \
	  chain=$$(F="$$follower" awk '$$1 == "chain" { c = $$2 } $$2 == "flop" && $$3 == ENVIRON["F"] { print c; exit }' \
	    $(BUILD)/eca/scan_chains.txt); \
	  test -n "$$follower" && test -n "$$chain" && grep -Eq "^chain $$chain (cycle|position)" $(SCAN_CHECK_DIR)/bad_top/shift.log
	grep -Eq "^chain 0 cycle [0-9]+: scan_out 1 before the flush ends" $(SCAN_CHECK_DIR)/bad_top/shift.log
	! $(call scan_shift_check,bad_definition,eca,$(BUILD)/eca/6_final.odb,$(SCAN_BAD_DEFINITION),$(BUILD)/eca_port/6_final.odb)
	grep -q "^chain 3 position 700: cell - " $(SCAN_CHECK_DIR)/bad_definition/shift.log
	grep -q "^chain 3 position 800: cell - " $(SCAN_CHECK_DIR)/bad_definition/shift.log
	grep -q "^chain 5 cycle" $(SCAN_CHECK_DIR)/bad_definition/shift.log
