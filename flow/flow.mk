FLOW_DIR := build/flow
PNR_DIR := $(FLOW_DIR)/pnr
FLOW_THREADS := 8
NUM_TX ?= 2

ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
  NUM_CORES=$(FLOW_THREADS) NUM_TX=$(NUM_TX)
OPENROAD = openroad -no_init -threads $(FLOW_THREADS) -exit
ORFS_NETLIST := $(FLOW_DIR)/results/ihp-sg13g2/vsync/base/1_2_yosys.v
NETLIST := $(FLOW_DIR)/synth/vsync.v
PLACED_ODB ?= $(PNR_DIR)/place.odb

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := constraints/common.sdc constraints/func.sdc constraints/shift.sdc
SYNTH_INPUTS = design.json flow/config.mk $(RTL_FILES) $(CONSTRAINTS)

.PHONY: synth floorplan pdn global_place place ci-flow sizing check-floorplan check-floorplan-bad

# Stages rerun only when the content of their inputs changes: each stamp
# holds a hash of the inputs, including the stamp of the stage before.
input_hash = { echo NUM_TX=$(NUM_TX); cat $(1); } | sha256sum | cut -c1-16

synth:
	@mkdir -p $(FLOW_DIR)
	@stamp=$$($(call input_hash,$(SYNTH_INPUTS))); \
	if [ -f $(NETLIST) ] && [ "$$(cat $(FLOW_DIR)/synth.stamp 2>/dev/null)" = "$$stamp" ]; then \
	  echo "synth: inputs unchanged"; \
	else \
	  rm -f $(FLOW_DIR)/synth.stamp; \
	  start=$$(date +%s); \
	  $(ORFS) clean_synth > /dev/null; \
	  $(ORFS) synth > $(FLOW_DIR)/synth.log 2>&1 || { tail -30 $(FLOW_DIR)/synth.log; exit 1; }; \
	  NUM_TX=$(NUM_TX) NETLIST=$(ORFS_NETLIST) PNR_DIR=$(PNR_DIR) SYNTH_REPORT=$(FLOW_DIR)/synth_report.txt \
	    $(OPENROAD) flow/scripts/synth_report.tcl > $(FLOW_DIR)/synth_report.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/synth_report.log; exit 1; }; \
	  mkdir -p $(dir $(NETLIST)); \
	  cp $(ORFS_NETLIST) $(NETLIST); \
	  echo $$stamp > $(FLOW_DIR)/synth.stamp; \
	  echo "synth: $$(( $$(date +%s) - start )) s"; \
	fi
	@cat $(FLOW_DIR)/synth_report.txt

# run_stage NAME, INPUTS
define run_stage
	@mkdir -p $(PNR_DIR)
	@stamp=$$($(call input_hash,$(2) flow/scripts/load.tcl flow/scripts/$(1).tcl $(CONSTRAINTS))); \
	if [ -f $(PNR_DIR)/$(1).odb ] && [ "$$(cat $(PNR_DIR)/$(1).stamp 2>/dev/null)" = "$$stamp" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(PNR_DIR)/$(1).stamp; \
	  start=$$(date +%s); \
	  PNR_DIR=$(PNR_DIR) NETLIST=$(NETLIST) $(OPENROAD) flow/scripts/$(1).tcl > $(PNR_DIR)/$(1).log 2>&1 \
	    || { tail -30 $(PNR_DIR)/$(1).log; exit 1; }; \
	  echo $$stamp > $(PNR_DIR)/$(1).stamp; \
	  echo "$(1): $$(( $$(date +%s) - start )) s"; \
	fi
endef

floorplan: synth
	$(call run_stage,floorplan,$(NETLIST))

pdn: floorplan
	$(call run_stage,pdn,$(PNR_DIR)/floorplan.stamp)

global_place: pdn
	$(call run_stage,global_place,$(PNR_DIR)/pdn.stamp)

place: global_place
	$(call run_stage,place,$(PNR_DIR)/global_place.stamp)

# own checks on the placed design: an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply fails
ci-flow: global_place
	@start=$$(date +%s); \
	PNR_DIR=$(PNR_DIR) STAGE_DB=$(PNR_DIR)/global_place.odb $(OPENROAD) flow/scripts/ci_checks.tcl \
	  > $(PNR_DIR)/ci_checks.log 2>&1 || { tail -30 $(PNR_DIR)/ci_checks.log; exit 1; }; \
	grep "^CHECK" $(PNR_DIR)/ci_checks.log; \
	if grep -E "WARNING STA-[0-9]+\].* not found" $(PNR_DIR)/ci_checks.log; then \
	  echo "ci-flow: a constraint matches nothing"; exit 1; \
	fi; \
	echo "ci checks: $$(( $$(date +%s) - start )) s"
	PLACED_ODB=$(PNR_DIR)/global_place.odb openroad -no_init -exit scripts/check_floorplan.tcl
	signoff run signoff/vsync.toml -j $(FLOW_THREADS) --early $(PNR_DIR)/global_place.odb --out build/signoff/early

check-floorplan:
	PLACED_ODB=$(PLACED_ODB) openroad -no_init -exit scripts/check_floorplan.tcl

# the same check on a copy with one macro mirrored and one pin moved east,
# which must fail
check-floorplan-bad:
	PNR_DIR=$(PNR_DIR) STAGE_DB=$(PLACED_ODB) openroad -no_init -exit flow/scripts/spoil_floorplan.tcl
	@if PLACED_ODB=$(PNR_DIR)/spoiled.odb openroad -no_init -exit scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a spoiled floorplan"; exit 1; \
	else \
	  echo "check_floorplan rejected the spoiled floorplan, as it must"; \
	fi

# cell counts for every legal NUM_TX, to choose the one nearest the planned size
sizing:
	@for count in 2 3 4 5 6; do \
	  $(ORFS) NUM_TX=$$count FLOW_VARIANT=tx$$count synth > $(FLOW_DIR)/synth_tx$$count.log 2>&1 \
	    || { tail -30 $(FLOW_DIR)/synth_tx$$count.log; exit 1; }; \
	  NUM_TX=$$count NETLIST=$(FLOW_DIR)/results/ihp-sg13g2/vsync/tx$$count/1_2_yosys.v PNR_DIR=$(PNR_DIR) \
	    SYNTH_REPORT=$(FLOW_DIR)/synth_report_tx$$count.txt \
	    $(OPENROAD) flow/scripts/synth_report.tcl > $(FLOW_DIR)/synth_report_tx$$count.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/synth_report_tx$$count.log; exit 1; }; \
	done
	@paste $(foreach count,2 3 4 5 6,$(FLOW_DIR)/synth_report_tx$(count).txt) | awk '{printf "%-16s", $$1; for (i = 2; i <= NF; i += 2) printf " %10s", $$i; print ""}'
