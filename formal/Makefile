OUT ?= ../build/formal

prove:
	./run_proofs.sh $(OUT)

# History lemmas of the slot tracker, the site of mutant 2 and where its slot goes; these must
# pass.
lemmas:
	./run_lemmas.sh $(OUT)/lemmas lemmas

# The same proofs on a wrong invariant and on a tracker whose restart keeps pair 13's depth:
# both must fail, so this target passes only when they do.
lemmas-bad:
	./run_lemmas.sh $(OUT)/lemmas-bad lemmas bad

# Mutant 2 miter and the hold-buffer sites with the history lemmas assumed.
sites:
	./run_lemmas.sh $(OUT)/sites sites

# Random traffic at the pins, counting hold-buffer sites and how long released entries wait.
hunt:
	./hunt.sh $(OUT)/hunt

.PHONY: prove lemmas lemmas-bad sites hunt
