OUT ?= ../build/formal

prove:
	./run_proofs.sh $(OUT)

.PHONY: prove
