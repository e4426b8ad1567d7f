# FOUR-STATE RESET, NETLIST BIST AND FLAT IR CHECKS
# Each check exits non-zero on failure, and check-own2-bad runs each one on
# an input that must fail.
OWN2_DIR ?= $(BUILD)/own_checks
OWN2_PORT_NETLIST ?= $(BUILD)/eca_port/6_final.v
OWN2_TOP_NETLIST ?= $(BUILD)/eca/6_final.v
OWN2_PORT_ODB ?= $(BUILD)/eca_port/6_final.odb
OWN2_TOP_ODB ?= $(BUILD)/eca/6_final.odb
OWN2_PORT_POWER ?= $(BUILD)/signoff/eca_port/power/instances.tsv
OWN2_RTL ?= rtl

.PHONY: check-fourstate check-bist-netlist check-ir check-own2-bad

# Once with the kit's SRAM model (unknown contents), once with the project's.
check-fourstate:
	checks/fourstate.sh $(OWN2_RTL) $(OWN2_DIR)/fourstate_kit kit
	checks/fourstate.sh $(OWN2_RTL) $(OWN2_DIR)/fourstate_project project

check-bist-netlist:
	checks/bist_netlist.sh $(OWN2_PORT_NETLIST) $(OWN2_DIR)/bist_netlist $(OWN2_TOP_NETLIST)

check-ir:
	IR_PORT_ODB=$(OWN2_PORT_ODB) IR_PORT_POWER=$(OWN2_PORT_POWER) IR_TOP_ODB=$(OWN2_TOP_ODB) \
	  checks/ir_flat.sh $(OWN2_DIR)/ir

# BAD INPUTS
# 1. The RTL with the reset of the CTRL register removed: err_ready is unknown
#    once the clears end.
# 2. The partition netlist with the BIST write enable of coef1 tied low:
#    coef1 keeps its power-up contents and its fail bit rises.
# 3. The partition fed from its south pins only: the drop along the straps
#    passes the partition's share.
check-own2-bad:
	rm -rf $(OWN2_DIR)/bad_fourstate $(OWN2_DIR)/bad_bist_netlist $(OWN2_DIR)/bad_ir
	mkdir -p $(OWN2_DIR)/bad_fourstate $(OWN2_DIR)/bad_bist_netlist $(OWN2_DIR)/bad_ir
	cp -r rtl $(OWN2_DIR)/bad_fourstate/rtl
	sed -i "/^      adapt_en <= '0;$$/d" $(OWN2_DIR)/bad_fourstate/rtl/eca_ahb_regs.sv
	! cmp -s rtl/eca_ahb_regs.sv $(OWN2_DIR)/bad_fourstate/rtl/eca_ahb_regs.sv
	! checks/fourstate.sh $(OWN2_DIR)/bad_fourstate/rtl $(OWN2_DIR)/bad_fourstate/fourstate kit \
	  >$(OWN2_DIR)/bad_fourstate/fourstate.log 2>&1
	grep -m1 "^FOURSTATE FAIL .* err_ready, port" $(OWN2_DIR)/bad_fourstate/fourstate.log
	sed -e "/u_bank_coef1\/macro.u_sram /,/);/ s/\.B_BIST_WEN([^)]*)/.B_BIST_WEN(1'b0)/" \
	  $(OWN2_PORT_NETLIST) >$(OWN2_DIR)/bad_bist_netlist/port.v
	test $$(grep -c "B_BIST_WEN(1'b0)" $(OWN2_DIR)/bad_bist_netlist/port.v) -eq 1
	! checks/bist_netlist.sh $(OWN2_DIR)/bad_bist_netlist/port.v $(OWN2_DIR)/bad_bist_netlist/run $(OWN2_TOP_NETLIST) \
	  >$(OWN2_DIR)/bad_bist_netlist/bist_netlist.log 2>&1
	grep "^clean: BIST_NETLIST FAIL bist_fail 0010, expected 0000" $(OWN2_DIR)/bad_bist_netlist/bist_netlist.log
	! IR_FEED=south IR_PORT_ODB=$(OWN2_PORT_ODB) IR_PORT_POWER=$(OWN2_PORT_POWER) IR_TOP_ODB=$(OWN2_TOP_ODB) \
	  checks/ir_flat.sh $(OWN2_DIR)/bad_ir/ir >$(OWN2_DIR)/bad_ir/ir.log 2>&1
	grep "^IR_FLAT FAIL VDD partition" $(OWN2_DIR)/bad_ir/ir.log

# STRICT ANTENNA DECK
# The kit's antenna deck with a driver's diffusion counted only from the
# metal that joins it to the gate, on both levels' GDS. Any marker fails.
# The top takes about 16 minutes and the partition 7; make -j2 runs both at
# once. A marker inside eca_port is reported once for its four instances.
STRICT_DIR ?= $(BUILD)/own_checks/antenna_strict
STRICT_BAD_DIR = $(STRICT_DIR)/bad
STRICT_LEVELS := eca_port eca
STRICT_THREADS ?= 2

.PHONY: check-antenna-strict check-antenna-strict-bad

$(STRICT_DIR)/%.log: FORCE
	mkdir -p $(STRICT_DIR)
	-STRICT_THREADS=$(STRICT_THREADS) checks/antenna_strict.sh $(BUILD)/$*/6_final.gds $* $(STRICT_DIR)/$* > $@ 2>&1

check-antenna-strict: $(foreach level,$(STRICT_LEVELS),$(STRICT_DIR)/$(level).log)
	@failed=0; \
	for log in $^; do \
	  cat $$log; \
	  grep -q '^ANTENNA_STRICT PASS ' $$log || failed=1; \
	done; \
	if [ $$failed = 0 ]; then echo "ANTENNA STRICT PASS"; else echo "ANTENNA STRICT FAIL"; false; fi

# BAD INPUTS
# 1. The partition's GDS against a limit of 100, read from a copy of the
#    kit's rule values: markers must appear.
# 2. A klayout that does not exist, and a kit without the deck: the check
#    must fail.
# 3. A report cut short: the summary must fail to parse it.
check-antenna-strict-bad:
	rm -rf $(STRICT_BAD_DIR)
	mkdir -p $(STRICT_BAD_DIR)
	! STRICT_THREADS=$(STRICT_THREADS) checks/antenna_strict.sh $(BUILD)/eca_port/6_final.gds eca_port \
	  $(STRICT_BAD_DIR)/lowered 100 > $(STRICT_BAD_DIR)/lowered.log 2>&1
	grep -E '^eca_port: [1-9][0-9]* markers on [1-9][0-9]* shapes .*, limit 100$$' $(STRICT_BAD_DIR)/lowered.log
	grep '^ANTENNA_STRICT FAIL eca_port$$' $(STRICT_BAD_DIR)/lowered.log
	! KLAYOUT=$(STRICT_BAD_DIR)/no_klayout checks/antenna_strict.sh $(BUILD)/eca_port/6_final.gds eca_port \
	  $(STRICT_BAD_DIR)/no_klayout > $(STRICT_BAD_DIR)/no_klayout.log 2>&1
	grep 'no_klayout not found' $(STRICT_BAD_DIR)/no_klayout.log
	! PDK_ROOT=$(STRICT_BAD_DIR)/no_kit checks/antenna_strict.sh $(BUILD)/eca_port/6_final.gds eca_port \
	  $(STRICT_BAD_DIR)/no_deck > $(STRICT_BAD_DIR)/no_deck.log 2>&1
	grep 'no kit deck' $(STRICT_BAD_DIR)/no_deck.log
	head -c 20000 $(STRICT_BAD_DIR)/lowered/report.lyrdb > $(STRICT_BAD_DIR)/cut.lyrdb
	! python3 checks/antenna_strict.py $(STRICT_BAD_DIR)/cut.lyrdb eca_port > $(STRICT_BAD_DIR)/cut.log 2>&1
	grep 'unreadable report' $(STRICT_BAD_DIR)/cut.log
	@echo "check-antenna-strict-bad: every broken input failed as expected"
