SHELL := /bin/bash
JOBS ?= 8

# make views writes the three power reports of the final database too
POWER_REPORTS_TARGET ?= final-power-reports

-include model/model.mk
-include tb/sim.mk
-include flow/flow.mk
-include scripts/checks.mk
-include scripts/power.mk
-include scripts/views.mk
-include scripts/pictures.mk
-include scripts/mutants.mk
-include scripts/handoff.mk
-include scripts/scan_ports.mk
-include eco/eco.mk

.PHONY: ci ci-function ci-eco lock signoff final-power-reports

lock:
	signoff lock

# lock, design and bench, with mutants once the bench passes
ci-function:
	signoff run signoff/vsync.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# ECO 1's patched copy: its model tests, the sign-off command's lock, design,
# bench, coverage and mutants, and the early run on its synthesised netlist
ci-eco: eco1-synth
	$(MAKE) --no-print-directory -C $(ECO_SRC) model-test
	signoff run signoff/vsync_eco1.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/eco1_function
	signoff run signoff/vsync_eco1.toml -j $(JOBS) --early $(ECO_DIR)/synth/vsync.v --out build/signoff/eco1_early

# ci-flow runs synthesis through global placement, the early sign-off run on
# the placed database and the floorplan check, and mutant-proofs the
# equivalence of the mutants that the bench cannot catch
ci: model-test ci-function ci-flow fourstate mutant-proofs ci-eco
	$(MAKE) gated-share GATED_SHARE_INPUTS="build/flow/synth/vsync.v build/flow/pnr/global_place.odb"

# the whole sign-off from a clean checkout: the flow to GDS of release 1.1,
# its hand-off views, the command, then the own checks on the final netlist
# and database with the three power reports, and then the same for ECO 1 on
# that database. Each runs whatever the others gave, and the target fails if
# any of them failed.
FINAL := build/flow/final
FINAL_POWER := POWER_DIR=build/power/final POWER_SOURCE_DB=$(FINAL)/vsync.odb POWER_SPEF=$(FINAL)/vsync.spef
signoff: final
	@failed=""; \
	$(MAKE) views POWER_REPORTS_TARGET= || failed="$$failed views"; \
	signoff run signoff/vsync.toml -j $(JOBS) --record --out build/signoff/vsync || failed="$$failed signoff"; \
	$(MAKE) check-handoff-sdc || failed="$$failed check-handoff-sdc"; \
	$(MAKE) fourstate || failed="$$failed fourstate"; \
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL)/vsync.v || failed="$$failed scan-shift"; \
	$(MAKE) gated-share GATED_SHARE_INPUTS="build/flow/synth/vsync.v $(FINAL)/vsync.odb" || failed="$$failed gated-share"; \
	$(MAKE) power-estimate $(FINAL_POWER) || failed="$$failed power-estimate"; \
	$(MAKE) power-reports $(FINAL_POWER) || failed="$$failed power-reports"; \
	$(MAKE) eco1-signoff || failed="$$failed eco1-signoff"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

final-power-reports: $(VIEWS_DESIGN_TARGET)
	$(MAKE) power-reports $(FINAL_POWER)
