PYTHON ?= python3
NUM_TX ?= 2
VECTOR_SEED ?= 1

.PHONY: vectors model-test

vectors:
	$(PYTHON) model/gen_vectors.py --num-tx $(NUM_TX) --seed $(VECTOR_SEED) --out tests/cases

# the committed vectors must be exactly what the model writes
model-test:
	$(PYTHON) -m pytest -q tests/model
	$(PYTHON) model/gen_vectors.py --num-tx $(NUM_TX) --seed $(VECTOR_SEED) --out tests/cases --check
