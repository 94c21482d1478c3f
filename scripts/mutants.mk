MUTANT_PROOF_DIR ?= build/mutant_proofs
MUTANT_TABLE := formal/mutants.txt
# the design with the environments of the gate proofs, which some survivors' proofs take as their scope
MUTANT_DESIGN ?= build/gate_proofs/design.json
MUTANT_PROOF_TIMEOUT ?= 900

.PHONY: mutant-proofs mutant-proofs-bad mutant-proofs-open

# survivors of the sign-off mutation check that no port can tell from the RTL, each proved
# equivalent; an unproved, undecided or timed-out proof fails the target
mutant-proofs: $(MUTANT_DESIGN)
	python3 formal/prove_mutants.py $(MUTANT_TABLE) --design $(MUTANT_DESIGN) --out $(MUTANT_PROOF_DIR) \
	  --timeout $(MUTANT_PROOF_TIMEOUT)

# mutants that change the ports, in the same scopes and with the same assumed properties: every
# proof must reject them, and for non-equivalence rather than for a crash or a time-out
mutant-proofs-bad: $(MUTANT_DESIGN)
	python3 formal/prove_mutants.py $(MUTANT_TABLE) --design $(MUTANT_DESIGN) --out $(MUTANT_PROOF_DIR)/bad \
	  --expect different --timeout $(MUTANT_PROOF_TIMEOUT)

# survivors whose proof over the whole design is still open (signoff/pending), outside CI
mutant-proofs-open: $(MUTANT_DESIGN)
	python3 formal/prove_mutants.py formal/mutants_open.txt --design $(MUTANT_DESIGN) --out $(MUTANT_PROOF_DIR)/open \
	  --timeout $(MUTANT_PROOF_TIMEOUT)

-include scripts/properties.mk

MUTANT_PROPERTY_DIR ?= build/mutant_properties
MUTANT_WRAPPED_DESIGN := $(MUTANT_PROOF_DIR)/wrapped/design.json

.PHONY: mutant-properties mutant-properties-bad mutant-properties-open mutant-proofs-front-gate \
        mutant-proofs-front-units mutant-proofs-front-units-bad

# properties that decide part of a survivor, on wrappers that hold the mutant beside the original; an
# unproved, undecided or timed-out proof fails the target
mutant-properties:
	python3 formal/prove_properties.py formal/mutant_properties.txt --design design.json --out $(MUTANT_PROPERTY_DIR) \
	  --timeout $(MUTANT_PROOF_TIMEOUT)
	yosys -q -l $(MUTANT_PROPERTY_DIR)/input_stage_reads.log formal/input_stage_reads.ys
	@echo "input_stage_reads: each stage of the input stage reads only the stage ahead"

# spoiled copies: every proof must reject its copy with a counterexample, not a crash or a time-out, and the check
# of the input stage's reads must reject a stage declared without one of the registers that it reads
mutant-properties-bad:
	python3 formal/prove_properties.py formal/mutant_properties.txt --design design.json \
	  --out $(MUTANT_PROPERTY_DIR)/bad --expect fails --timeout $(MUTANT_PROOF_TIMEOUT)
	@mkdir -p $(MUTANT_PROPERTY_DIR)/bad
	@sed 's/ w:recip_digits_q %u %u %u %d/ %u %u %d/' formal/input_stage_reads.ys > $(MUTANT_PROPERTY_DIR)/bad/input_stage_reads.ys
	@! cmp -s formal/input_stage_reads.ys $(MUTANT_PROPERTY_DIR)/bad/input_stage_reads.ys || \
	  { echo "mutant-properties-bad: formal/input_stage_reads.ys was not spoiled"; exit 1; }
	@log=$(MUTANT_PROPERTY_DIR)/bad/input_stage_reads.log; \
	if yosys -q $(MUTANT_PROPERTY_DIR)/bad/input_stage_reads.ys > $$log 2>&1; then \
	  echo "mutant-properties-bad: the input stage's reads passed with recip_digits_q left out ($$log)"; exit 1; \
	fi; \
	grep -q 'Assertion failed' $$log || { echo "mutant-properties-bad: input_stage_reads failed for another reason ($$log)"; exit 1; }; \
	echo "input_stage_reads: a product stage declared without recip_digits_q was rejected, as it must be"

# pair properties whose proof is still open (signoff/pending), outside CI
mutant-properties-open:
	python3 formal/prove_properties.py formal/mutant_properties_open.txt --design design.json \
	  --out $(MUTANT_PROPERTY_DIR)/open --timeout $(MUTANT_PROOF_TIMEOUT)

# the design's sources with the scopes of formal/front_unit_environment.sv
$(MUTANT_WRAPPED_DESIGN): design.json formal/front_unit_environment.sv
	mkdir -p $(dir $@)
	python3 -c 'import json, sys; design = json.load(open("design.json")); design["files"].append("formal/front_unit_environment.sv"); json.dump(design, open(sys.argv[1], "w"), indent=2)' $@

# u_front_gate forced open over the front units, which the idle check must reject (outside CI)
mutant-proofs-front-gate: $(MUTANT_WRAPPED_DESIGN)
	python3 formal/prove_mutants.py formal/front_gate.txt --design $(MUTANT_WRAPPED_DESIGN) \
	  --out $(MUTANT_PROOF_DIR)/front_gate --expect different --timeout $(MUTANT_PROOF_TIMEOUT)

# the correlator and the accumulator banks behind u_front_gate: the gate exact over them, and the quotient read
# only with a beat (outside CI, with the rest of survivor 111's proof)
mutant-proofs-front-units: $(MUTANT_WRAPPED_DESIGN)
	python3 formal/prove_mutants.py formal/front_units.txt --design $(MUTANT_WRAPPED_DESIGN) \
	  --out $(MUTANT_PROOF_DIR)/front_units --timeout $(MUTANT_PROOF_TIMEOUT)

# spoiled drain and operand gate: every proof must reject its copy
mutant-proofs-front-units-bad: $(MUTANT_WRAPPED_DESIGN)
	python3 formal/prove_mutants.py formal/front_units.txt --design $(MUTANT_WRAPPED_DESIGN) \
	  --out $(MUTANT_PROOF_DIR)/front_units/bad --expect different --timeout $(MUTANT_PROOF_TIMEOUT)
