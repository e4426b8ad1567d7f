# LEVELS AND STAGES
# make builds both levels as far as the flow goes; make ci is the test that
# continuous integration runs; make signoff rebuilds both levels to GDS and
# runs the sign-off command and the project's own checks on them.
all: flow

include flow/flow.mk
include ci.mk
include checks/checks.mk
include checks/own2.mk
include flow/handoff.mk

# SIGN-OFF
# Every step runs even when an earlier one fails, and the target fails if
# any of them did, so one run shows every miss.
.PHONY: signoff
signoff: signoff-flow
	status=0; \
	signoff run signoff/eca_port.toml --out build/signoff/eca_port || status=1; \
	signoff run signoff/eca.toml --out build/signoff/eca || status=1; \
	$(MAKE) -k check-own check-own2 check-scan check-floorplan || status=1; \
	$(MAKE) -k check-own-bad check-own2-bad check-scan-bad check-floorplan-bad || status=1; \
	exit $$status

.PHONY: check-own2
check-own2: check-fourstate check-bist-netlist check-ir
