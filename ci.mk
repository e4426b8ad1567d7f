# CONTINUOUS INTEGRATION
# Each step stops make ci on its first failure. Sign-off of the sources comes
# first, then the partition through global placement, then the early sign-off
# of both levels and the floorplan and scan targets of the placed partition.
CI_THREADS ?= 4
CI_DIR := build/ci
CI_PLACED := build/eca_port/3_place.odb
CI_TOP_NETLIST := build/eca/1_synth.v
CHECK_OPENROAD = openroad -no_init -exit -threads 1

.PHONY: ci ci-sources ci-flow ci-early ci-floorplan check-floorplan check-floorplan-bad

ci: ci-sources ci-flow ci-early ci-floorplan atpg-test

# The bench passes, so mutants and coverage run with it.
CI_SOURCE_CHECKS := lock,design,bench,mutants,coverage

ci-sources:
	signoff run signoff/eca.toml -j $(CI_THREADS) --only $(CI_SOURCE_CHECKS) --out $(CI_DIR)/eca_sources

# The flow's own CI target takes the partition through global placement. Its
# legalized placement follows, so that the floorplan check also sees where
# the cells stand.
ci-flow:
	$(MAKE) flow-ci
	$(MAKE) THREADS=$(CI_THREADS) place-eca_port synth-eca

ci-early: ci-flow
	signoff run signoff/eca_port.toml -j $(CI_THREADS) --early $(CI_PLACED) --out $(CI_DIR)/eca_port_early
	signoff run signoff/eca.toml -j $(CI_THREADS) --early $(CI_TOP_NETLIST) --out $(CI_DIR)/eca_early

ci-floorplan: ci-flow check-floorplan check-floorplan-bad

# FLOORPLAN AND SCAN TARGETS
# The settings are the flow's own, per level.
check-floorplan:
	mkdir -p $(CI_DIR)
	CHECK_ODB=$(CI_PLACED) CHECK_LEVEL=eca_port SCAN_CHAINS="$(eca_port_SCAN_CHAINS)" \
	  ROUTING_LAYERS="$(eca_port_ROUTING_LAYERS)" GRID_LAYER="$(eca_port_GRID_LAYER)" \
	  $(CHECK_OPENROAD) -log $(CI_DIR)/floorplan.log checks/floorplan.tcl

# The same check on a copy of the placed partition with coef0 turned to face
# north, and with the signals allowed onto TopMetal1. Both must fail, each on
# its own rule.
check-floorplan-bad:
	mkdir -p $(CI_DIR)
	CHECK_ODB=$(CI_PLACED) BAD_ODB=$(CI_DIR)/bad_rotated.odb \
	  $(CHECK_OPENROAD) -log $(CI_DIR)/bad_rotated_build.log checks/rotate_macro.tcl
	! CHECK_ODB=$(CI_DIR)/bad_rotated.odb CHECK_LEVEL=eca_port SCAN_CHAINS="$(eca_port_SCAN_CHAINS)" \
	  ROUTING_LAYERS="$(eca_port_ROUTING_LAYERS)" GRID_LAYER="$(eca_port_GRID_LAYER)" \
	  $(CHECK_OPENROAD) -log $(CI_DIR)/bad_rotated.log checks/floorplan.tcl
	grep -q "^FAIL  macros .*u_bank_coef0.* faces north" $(CI_DIR)/bad_rotated.log
	! CHECK_ODB=$(CI_PLACED) CHECK_LEVEL=eca_port SCAN_CHAINS="$(eca_port_SCAN_CHAINS)" \
	  ROUTING_LAYERS="Metal1 TopMetal1" GRID_LAYER="$(eca_port_GRID_LAYER)" \
	  $(CHECK_OPENROAD) -log $(CI_DIR)/bad_layers.log checks/floorplan.tcl
	grep -q "^FAIL  routing_layers .*signals reach TopMetal1, above Metal5" $(CI_DIR)/bad_layers.log
