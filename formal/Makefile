OUT ?= ../build/formal

prove:
	./run_proofs.sh $(OUT)

# History lemmas of the slot tracker, the site of mutant 2 and where its slot goes; these must
# pass.
lemmas:
	./run_lemmas.sh $(OUT)/lemmas lemmas

# The history proof with a wrong newest-slot lemma and the site proof with a wrong ghost of
# mutant 2: neither may pass, so this target succeeds only when both fail.
lemmas-bad:
	./run_lemmas.sh $(OUT)/lemmas-bad lemmas bad

# Mutant 2 miter and the hold-buffer sites with the history lemmas assumed.
sites:
	./run_lemmas.sh $(OUT)/sites sites

# Random traffic at the pins, counting hold-buffer sites and how long released entries wait.
hunt:
	./hunt.sh $(OUT)/hunt

.PHONY: prove lemmas lemmas-bad sites hunt
