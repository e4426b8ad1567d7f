# ECO 1: OWN CHECKS ON THE ECO'S TOP
# The project's own checks read the top from $(BUILD)/eca. Here they run in a
# make of their own whose BUILD is a view: eca_port links to the partition
# of release 1.1, eca is a folder of links to the ECO's final files under the
# names the checks read. Included after eco/eco1.mk.
ECO1_VIEW ?= $(ECO1_DIR)/view
ECO1_TOP ?= $(ECO1_DIR)
ECO1_STAGE ?= 5_4_eco1
ECO1_PORT ?= $(BUILD)/eca_port
ECO1_CHECK_RTL ?= $(ECO1_SRC)/rtl
ECO1_PORT_POWER ?= $(BUILD)/signoff/eca_port/power/instances.tsv
ECO1_HANDOFF ?= $(ECO1_DIR)/handoff
ECO1_TOP_FILES = 6_final.odb 6_final.v 6_final.def 6_final.gds 6_final.spef \
  $(ECO1_STAGE).spef $(ECO1_STAGE)_slow.spef $(ECO1_STAGE)_fast.spef scan_chains.txt

.PHONY: eco1-view eco1-run check-own-eca_eco1 check-own-eca_eco1-bad

# VIEW
# The hand-off takes the final stage's name from the last word of the
# stamp's first line, and the ECO's stamp does not give it, so the view holds
# a copy of the stamp with the stage added rather than a link. Only links are
# ever removed here: a real folder of the build is never written through.
# The links follow whatever the ECO's rules write next, so the view also
# keeps the hashes of what it showed when it was made, and a run fails if
# its inputs changed before it ended.
ECO1_PORT_FILES = 6_final.odb 6_final.v 6_final.gds 6_final.spef $(eca_port_FINAL_INPUT)_slow.spef \
  $(eca_port_FINAL_INPUT)_fast.spef eca_port.lef eca_port_slow.lib eca_port_typ.lib eca_port_fast.lib scan_chains.txt
eco1_inputs_check = (cd $(ECO1_VIEW) && sha256sum --quiet --strict -c inputs.sha256)

eco1-view:
	@test $(abspath $(ECO1_VIEW)) != $(abspath $(BUILD)) || { echo "eco1 view: the view is the build itself"; exit 1; }
	@test ! -L $(ECO1_VIEW)/eca || { echo "eco1 view: $(ECO1_VIEW)/eca is a link, not a folder of links"; exit 1; }
	@test ! -e $(ECO1_VIEW)/eca_port -o -L $(ECO1_VIEW)/eca_port || \
	  { echo "eco1 view: $(ECO1_VIEW)/eca_port is not a link"; exit 1; }
	@test -d $(ECO1_PORT) || { echo "eco1 view: no partition folder $(ECO1_PORT)"; exit 1; }
	@test -f $(ECO1_CHECK_RTL)/eca_tap.sv || { echo "eco1 view: no RTL at $(ECO1_CHECK_RTL)"; exit 1; }
	@for file in $(ECO1_TOP_FILES) 6_final.stamp; do \
	  test -s $(ECO1_TOP)/$$file || { echo "eco1 view: no $(ECO1_TOP)/$$file"; exit 1; }; \
	done
	mkdir -p $(ECO1_VIEW)/eca
	find $(ECO1_VIEW)/eca -maxdepth 1 -type l -delete
	for file in $(ECO1_TOP_FILES); do ln -s $(abspath $(ECO1_TOP))/$$file $(ECO1_VIEW)/eca/$$file || exit 1; done
	rm -f $(ECO1_VIEW)/eca/6_final.stamp
	awk -v stage=$(ECO1_STAGE) 'NR == 1 && $$NF != stage { $$0 = $$0 " " stage } { print }' \
	  $(ECO1_TOP)/6_final.stamp > $(ECO1_VIEW)/eca/6_final.stamp
	ln -sfn $(abspath $(ECO1_PORT)) $(ECO1_VIEW)/eca_port
	cd $(ECO1_VIEW) && sha256sum eca/* $(addprefix eca_port/,$(ECO1_PORT_FILES)) > inputs.sha256

# MAKE ON THE VIEW
# Every file of both levels in the view is held with -o, so make never looks
# behind it at a stage stamp, whose FORCE would run the flow's stamp script
# inside the build. -o does not reach the makes that atpg-signoff and
# handoff start; those reach no stage rule (handoff holds its own inputs).
# Release 1.2's top has no core wrapper.
eco1_make = $(MAKE) --no-print-directory BUILD=$(abspath $(ECO1_VIEW)) eca_FINAL_INPUT=$(ECO1_STAGE) ATPG_WRAPPER=none \
  OWN2_RTL=$(ECO1_CHECK_RTL) OWN2_PORT_POWER=$(ECO1_PORT_POWER) HANDOFF_DIR=$(abspath $(ECO1_HANDOFF)) \
  $$(for file in $(abspath $(ECO1_VIEW))/eca/* $(abspath $(ECO1_VIEW))/eca_port/*; do printf -- ' -o %s' $$file; done)

# Any of the project's targets on the view: make eco1-run ECO1_TARGETS="check-area".
# Outputs of earlier runs in the view are kept.
ECO1_TARGETS ?=

eco1-run: eco1-view
	@test -n "$(ECO1_TARGETS)" || { echo "eco1-run: no ECO1_TARGETS"; exit 1; }
	$(eco1_make) $(ECO1_TARGETS)
	@$(eco1_inputs_check) || { echo "eco1: the view's inputs changed during the run"; exit 1; }

# ALL CHECKS
# Three runs one after the other, so that no more than eight threads run at
# once: the timing, layout and scan checks two at a time, then the ATPG on
# eight threads with its pattern simulation, then the hand-off, which needs
# the ATPG's files. Each runs even when an earlier one fails.
# Not run here: the floorplan check, which reads only the placed partition,
# and the bad inputs of each check, which stay with the release's run.
# Outputs of an earlier run are removed first, since with its inputs held
# by -o make would take an earlier hand-off file or chain definition as up
# to date whatever the ECO's files are now.
ECO1_ATPG_THREADS := 8
ECO1_OUTPUTS = $(ECO1_HANDOFF) $(addprefix $(ECO1_VIEW)/,own_checks scan_check atpg atpg_sim atpg_ports_driven)

check-own-eca_eco1: eco1-view
	rm -rf $(ECO1_OUTPUTS)
	status=0; \
	$(eco1_make) -k -j2 -Otarget check-own check-own2 check-scan || { status=1; echo "eco1: check-own, check-own2 or check-scan failed"; }; \
	$(eco1_make) -j2 THREADS=$(ECO1_ATPG_THREADS) atpg-signoff || { status=1; echo "eco1: atpg-signoff failed"; }; \
	$(eco1_make) -j2 handoff || { status=1; echo "eco1: handoff failed"; }; \
	$(eco1_inputs_check) || { status=1; echo "eco1: the view's inputs changed during the run"; }; \
	exit $$status

# RELEASE PATTERNS ON THE ECO
# Release 1.1's scan patterns simulated on the ECO's netlists, on the bench
# that check-own-eca_eco1 built: any mismatch is an expected value of the
# release's patterns that the ECO changed. The ECO's own ATPG run writes a
# new set, which says nothing about the old one.
ECO1_RELEASE_ATPG ?= $(BUILD)/atpg
ECO1_RELEASE_STIL = $(addprefix $(ECO1_RELEASE_ATPG)/,chain.stil sa_clk.stil sa_hclk.stil tr_clk.stil)
ECO1_RELEASE_SIM = $(ECO1_VIEW)/atpg_sim_release

.PHONY: check-eca_eco1-release-patterns check-eca_eco1-release-patterns-bad
check-eca_eco1-release-patterns:
	rm -rf $(ECO1_RELEASE_SIM)/parallel
	$(ATPG_SIM) parallel $(ECO1_VIEW)/atpg_sim/bench $(ECO1_RELEASE_SIM)/parallel $(ECO1_RELEASE_STIL)

# Bad input: the release's sa_clk file with one expected bit flipped must
# fail on that pattern and cell alone.
check-eca_eco1-release-patterns-bad:
	rm -rf $(ECO1_RELEASE_SIM)/bad
	mkdir -p $(ECO1_RELEASE_SIM)/bad
	$(ATPG_SIM) flip $(ECO1_RELEASE_ATPG)/sa_clk.stil $(ECO1_RELEASE_SIM)/bad/sa_clk.stil > $(ECO1_RELEASE_SIM)/bad/flipped.txt
	! $(ATPG_SIM) parallel $(ECO1_VIEW)/atpg_sim/bench $(ECO1_RELEASE_SIM)/bad/run $(ECO1_RELEASE_SIM)/bad/sa_clk.stil \
	  > $(ECO1_RELEASE_SIM)/bad/run.out 2>&1
	grep "^PATSIM FAIL parallel" $(ECO1_RELEASE_SIM)/bad/run.out
	cat $(ECO1_RELEASE_SIM)/bad/run/*.log | grep "^mismatch" > $(ECO1_RELEASE_SIM)/bad/mismatches
	test $$(wc -l < $(ECO1_RELEASE_SIM)/bad/mismatches) -eq 1
	grep -F "$$(sed -n 's/^parallel: //p' $(ECO1_RELEASE_SIM)/bad/flipped.txt)" $(ECO1_RELEASE_SIM)/bad/mismatches

# BAD INPUTS
# 1. A top folder without its netlist: the whole target must fail at the
#    view.
# 2. A view whose DEF link is turned to another file after the view was
#    made: the hash check must name it.
# 3. A view whose database and netlist links point at nothing, as when the
#    ECO's files are removed after the view was made: the scan chain check
#    must fail, and make must never consider a stage stamp of either level,
#    which it would do if it looked for a rule to rebuild them.
ECO1_BAD_DIR = $(ECO1_DIR)/bad_view

check-own-eca_eco1-bad: ECO1_VIEW = $(ECO1_BAD_DIR)/view
check-own-eca_eco1-bad: ECO1_HANDOFF = $(ECO1_BAD_DIR)/handoff
check-own-eca_eco1-bad:
	rm -rf $(ECO1_BAD_DIR)
	mkdir -p $(ECO1_BAD_DIR)/top
	for file in $(ECO1_TOP_FILES) 6_final.stamp; do ln -s $(abspath $(ECO1_TOP))/$$file $(ECO1_BAD_DIR)/top/$$file || exit 1; done
	rm $(ECO1_BAD_DIR)/top/6_final.v
	! $(MAKE) --no-print-directory check-own-eca_eco1 ECO1_TOP=$(ECO1_BAD_DIR)/top ECO1_VIEW=$(ECO1_VIEW) ECO1_HANDOFF=$(ECO1_HANDOFF) \
	  > $(ECO1_BAD_DIR)/no_netlist.log 2>&1
	grep "^eco1 view: no $(ECO1_BAD_DIR)/top/6_final.v$$" $(ECO1_BAD_DIR)/no_netlist.log
	test ! -e $(ECO1_VIEW)/eca
	ln -s $(abspath $(ECO1_TOP))/6_final.v $(ECO1_BAD_DIR)/top/6_final.v
	$(MAKE) --no-print-directory eco1-view ECO1_TOP=$(ECO1_BAD_DIR)/top ECO1_VIEW=$(ECO1_VIEW)
	$(eco1_inputs_check)
	ln -sfn $(abspath $(ECO1_TOP))/6_final.v $(ECO1_BAD_DIR)/top/6_final.def
	! $(eco1_inputs_check) > $(ECO1_BAD_DIR)/changed.log 2>&1
	grep "^eca/6_final.def: FAILED$$" $(ECO1_BAD_DIR)/changed.log
	test $$(grep -c FAILED $(ECO1_BAD_DIR)/changed.log) -eq 1
	rm $(ECO1_BAD_DIR)/top/6_final.odb $(ECO1_BAD_DIR)/top/6_final.v
	! $(eco1_make) -d check-scan-chains > $(ECO1_BAD_DIR)/dangling.log 2>&1
	grep "File '$(abspath $(ECO1_VIEW))/eca/6_final.odb' was considered already" $(ECO1_BAD_DIR)/dangling.log
	! grep "Considering target file '.*\.stamp'" $(ECO1_BAD_DIR)/dangling.log
	! grep "Must remake target '$(abspath $(ECO1_VIEW))/eca" $(ECO1_BAD_DIR)/dangling.log
	grep "^\[ERROR ORD-0007\] $(abspath $(ECO1_VIEW))/eca/6_final.odb does not exist" $(ECO1_VIEW)/scan_check/chains_eca.log
	@echo "check-own-eca_eco1-bad: every broken view failed as expected"
