MUTANT_PROOF_DIR ?= build/mutant_proofs
MUTANT_TABLE := formal/mutants.txt
MUTANT_DESIGN ?= design.json
MUTANT_PROOF_TIMEOUT ?= 900

.PHONY: mutant-proofs mutant-proofs-bad mutant-proofs-open

# survivors of the sign-off mutation check that no port can tell from the RTL, each proved
# equivalent; an unproved, undecided or timed-out proof fails the target
mutant-proofs:
	python3 formal/prove_mutants.py $(MUTANT_TABLE) --design $(MUTANT_DESIGN) --out $(MUTANT_PROOF_DIR) \
	  --timeout $(MUTANT_PROOF_TIMEOUT)

# mutants that change the ports, in the same scopes and with the same assumed properties: every
# proof must reject them, and for non-equivalence rather than for a crash or a time-out
mutant-proofs-bad:
	python3 formal/prove_mutants.py $(MUTANT_TABLE) --design $(MUTANT_DESIGN) --out $(MUTANT_PROOF_DIR)/bad \
	  --expect different --timeout $(MUTANT_PROOF_TIMEOUT)

# survivors whose proof over the whole design is still open (signoff/pending), outside CI
mutant-proofs-open:
	python3 formal/prove_mutants.py formal/mutants_open.txt --design $(MUTANT_DESIGN) --out $(MUTANT_PROOF_DIR)/open \
	  --timeout $(MUTANT_PROOF_TIMEOUT)

-include scripts/properties.mk
