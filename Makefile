# LEVELS AND STAGES
# make builds both levels as far as the flow goes; make ci is the test that
# continuous integration runs.
all: flow

include flow/flow.mk
include ci.mk
