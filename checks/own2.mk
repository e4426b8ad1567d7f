# FOUR-STATE RESET, NETLIST BIST AND FLAT IR CHECKS
# Each check exits non-zero on failure, and check-own2-bad runs each one on
# an input that must fail.
OWN2_DIR ?= $(BUILD)/own_checks
OWN2_PORT_NETLIST ?= $(BUILD)/eca_port/6_final.v
OWN2_TOP_NETLIST ?= $(BUILD)/eca/6_final.v
OWN2_PORT_ODB ?= $(BUILD)/eca_port/6_final.odb
OWN2_TOP_ODB ?= $(BUILD)/eca/6_final.odb
OWN2_PORT_POWER ?= $(BUILD)/signoff/eca_port/power/instances.tsv

.PHONY: check-fourstate check-bist-netlist check-ir check-own2-bad

# Once with the kit's SRAM model (unknown contents), once with the project's.
check-fourstate:
	checks/fourstate.sh rtl $(OWN2_DIR)/fourstate_kit kit
	checks/fourstate.sh rtl $(OWN2_DIR)/fourstate_project project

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
