MUTANT_PROOF_DIR ?= build/mutant_proofs
MUTANT_TABLE := formal/mutants.txt
MUTANT_DESIGN ?= design.json
MUTANT_PROOF_TIMEOUT ?= 900

.PHONY: mutant-proofs mutant-proofs-bad mutant-proofs-eco1 mutant-proofs-eco1-bad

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

# the same two runs for the survivors of ECO 1, on the patched copy that make eco1-source builds
mutant-proofs-eco1: eco1-source
	$(MAKE) mutant-proofs MUTANT_TABLE=formal/mutants_eco1.txt MUTANT_DESIGN=build/eco/design.json \
	  MUTANT_PROOF_DIR=$(MUTANT_PROOF_DIR)/eco1

mutant-proofs-eco1-bad: eco1-source
	$(MAKE) mutant-proofs-bad MUTANT_TABLE=formal/mutants_eco1.txt MUTANT_DESIGN=build/eco/design.json \
	  MUTANT_PROOF_DIR=$(MUTANT_PROOF_DIR)/eco1
