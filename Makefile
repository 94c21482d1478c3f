SHELL := /bin/bash
JOBS ?= 8

-include model/model.mk
-include tb/sim.mk
-include flow/flow.mk

.PHONY: ci ci-function ci-early lock signoff

lock:
	signoff lock

# lock, design and bench, with mutants once the bench passes
ci-function:
	signoff run signoff/vsync.toml -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/function

ci-early: place
	signoff run signoff/vsync.toml -j $(JOBS) --early $(PLACED_ODB) --out build/signoff/early

ci: ci-function ci-flow ci-early check-floorplan

signoff:
	signoff run signoff/vsync.toml -j $(JOBS) --out build/signoff/vsync
