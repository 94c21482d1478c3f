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
-include scripts/gate_proofs.mk
-include scripts/handoff.mk
-include scripts/scan_ports.mk
-include eco/eco.mk

.PHONY: ci ci-function lock signoff final-power-reports

lock:
	signoff lock

# lock, design and bench, with mutants once the bench passes
ci-function:
	signoff run signoff/vsync.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# ci-flow runs synthesis through global placement, the early sign-off run on
# the placed database and the floorplan check, and mutant-proofs the
# equivalence of the mutants that the bench cannot catch
ci: model-test ci-function ci-flow fourstate mutant-proofs gate-proofs properties sim-lock-cfg-resets sim-reset-requests sim-preread \
  sim-repair-runs eco2-ci
	$(MAKE) gated-share GATED_SHARE_INPUTS="build/flow/synth/vsync.v build/flow/pnr/global_place.odb"

# the whole sign-off from a clean checkout: the flow to GDS, the hand-off
# views, the command, then the own checks on the final netlist and database
# (spare cells among them) with the three power reports, and then the same for
# ECO 2 on that database. Each runs whatever the others gave, and the target
# fails if any of them failed.
FINAL := build/flow/final
FINAL_POWER := POWER_DIR=build/power/final POWER_SOURCE_DB=$(FINAL)/vsync.odb POWER_SPEF=$(FINAL)/vsync.spef
signoff: final
	@failed=""; \
	$(MAKE) views POWER_REPORTS_TARGET= || failed="$$failed views"; \
	signoff run signoff/vsync.toml -j $(JOBS) --record --out build/signoff/vsync || failed="$$failed signoff"; \
	$(MAKE) check-handoff-sdc || failed="$$failed check-handoff-sdc"; \
	$(MAKE) check-views || failed="$$failed check-views"; \
	$(MAKE) fourstate || failed="$$failed fourstate"; \
	$(MAKE) sim-lock-cfg-resets || failed="$$failed sim-lock-cfg-resets"; \
	$(MAKE) sim-reset-requests || failed="$$failed sim-reset-requests"; \
	$(MAKE) sim-preread || failed="$$failed sim-preread"; \
	$(MAKE) sim-repair-runs || failed="$$failed sim-repair-runs"; \
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL)/vsync.v || failed="$$failed scan-shift"; \
	$(MAKE) gated-share GATED_SHARE_INPUTS="build/flow/synth/vsync.v $(FINAL)/vsync.odb" || failed="$$failed gated-share"; \
	$(MAKE) check-spares PLACED_ODB=build/flow/pnr/place.odb FINAL_ODB=$(FINAL)/vsync.odb || failed="$$failed check-spares"; \
	$(MAKE) power-estimate $(FINAL_POWER) || failed="$$failed power-estimate"; \
	$(MAKE) power-reports $(FINAL_POWER) || failed="$$failed power-reports"; \
	$(MAKE) power-targets $(FINAL_POWER) || failed="$$failed power-targets"; \
	$(MAKE) eco2-signoff || failed="$$failed eco2-signoff"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

final-power-reports: $(VIEWS_DESIGN_TARGET)
	$(MAKE) power-reports $(FINAL_POWER)
