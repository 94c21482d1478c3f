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

MUTANT_PROPERTY_DIR ?= build/mutant_properties
MUTANT_WRAPPED_DESIGN := $(MUTANT_PROOF_DIR)/wrapped/design.json

.PHONY: mutant-properties mutant-properties-bad mutant-proofs-front-gate

# properties that decide part of a survivor, on wrappers that hold the mutant beside the original; an
# unproved, undecided or timed-out proof fails the target
mutant-properties:
	python3 formal/prove_properties.py formal/mutant_properties.txt --design design.json --out $(MUTANT_PROPERTY_DIR) \
	  --timeout $(MUTANT_PROOF_TIMEOUT)

# spoiled copies: every proof must reject its copy with a counterexample, not a crash or a time-out
mutant-properties-bad:
	python3 formal/prove_properties.py formal/mutant_properties.txt --design design.json \
	  --out $(MUTANT_PROPERTY_DIR)/bad --expect fails --timeout $(MUTANT_PROOF_TIMEOUT)

# the design's sources with the scopes of formal/front_unit_environment.sv
$(MUTANT_WRAPPED_DESIGN): design.json formal/front_unit_environment.sv
	mkdir -p $(dir $@)
	python3 -c 'import json, sys; design = json.load(open("design.json")); design["files"].append("formal/front_unit_environment.sv"); json.dump(design, open(sys.argv[1], "w"), indent=2)' $@

# u_front_gate forced open over the front units, which the idle check must reject (outside CI)
mutant-proofs-front-gate: $(MUTANT_WRAPPED_DESIGN)
	python3 formal/prove_mutants.py formal/front_gate.txt --design $(MUTANT_WRAPPED_DESIGN) \
	  --out $(MUTANT_PROOF_DIR)/front_gate --expect different --timeout $(MUTANT_PROOF_TIMEOUT)
