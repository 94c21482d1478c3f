# ECO 1 on the routed database of release 1.1, by make eco1 (make eco is the
# repair stage of the flow of release 1.1). The change is a patch, applied
# to a copy of the sources under build/eco/src, which is synthesised with the
# flow's own settings. The changed registers' cones are then carried into the
# final database of release 1.1 by the Tcl stages of eco/scripts.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PNR := $(ECO_DIR)/pnr
ECO_FINAL := $(ECO_DIR)/final
ECO_PATCH := eco/eco1.patch
ECO_START := build/flow/final/vsync.odb
ECO_SOURCES = design.json Makefile $(shell git ls-files rtl model tb tests flow constraints formal scripts 2>/dev/null || \
  find rtl model tb tests flow constraints formal scripts -type f)

.PHONY: eco1-source eco1-synth eco1-plan eco1-patch eco1-route eco1-repair eco1 eco1-views eco1-sim

# the patched copy, its vectors from the patched generator, and a design file
# for the sign-off command whose paths lead into the copy
eco1-source:
	@stamp=$$($(call input_hash,$(ECO_PATCH) $(ECO_SOURCES))); \
	if [ -f $(ECO_DIR)/design.json ] && [ "$$(cat $(ECO_DIR)/source.stamp 2>/dev/null)" = "$$stamp" ]; then \
	  echo "eco1-source: inputs unchanged"; \
	else \
	  rm -rf $(ECO_SRC) $(ECO_DIR)/source.stamp; \
	  mkdir -p $(ECO_SRC); \
	  tar -cf - $(sort $(ECO_SOURCES)) | tar -xf - -C $(ECO_SRC); \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $(ECO_PATCH) || { echo "eco1-source: the patch does not apply"; exit 1; }; \
	  $(MAKE) --no-print-directory -C $(ECO_SRC) vectors > $(ECO_DIR)/vectors.log 2>&1 || { tail -20 $(ECO_DIR)/vectors.log; exit 1; }; \
	  python3 eco/design_json.py $(ECO_SRC) > $(ECO_DIR)/design.json; \
	  echo $$stamp > $(ECO_DIR)/source.stamp; \
	  echo "eco1-source: patched copy in $(ECO_SRC)"; \
	fi

# the bench of the patched copy on its RTL, outside the sign-off command
eco1-sim: eco1-source
	$(MAKE) --no-print-directory -C $(ECO_SRC) model-test sim

eco1-synth: eco1-source
	@$(MAKE) --no-print-directory -C $(ECO_SRC) synth
	@mkdir -p $(ECO_DIR)/synth
	@cmp -s $(ECO_SRC)/build/flow/synth/vsync.v $(ECO_DIR)/synth/vsync.v || cp $(ECO_SRC)/build/flow/synth/vsync.v $(ECO_DIR)/synth/vsync.v

# the registers whose inputs changed, and the cells that carry their cones
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
eco1-plan: final eco1-synth
	@mkdir -p $(ECO_PNR)
	@stamp=$$($(call input_hash,$(NETLIST) $(ECO_DIR)/synth/vsync.v $(PNR_DIR)/final.stamp eco/cones.py eco/scripts/cells.tcl $(ECO_LIBERTY))); \
	if [ -f $(ECO_DIR)/plan.tcl ] && [ "$$(cat $(ECO_DIR)/plan.stamp 2>/dev/null)" = "$$stamp" ]; then \
	  echo "eco1-plan: inputs unchanged"; \
	else \
	  rm -f $(ECO_DIR)/plan.stamp; \
	  for side in old new; do \
	    netlist=$$([ $$side = old ] && echo $(NETLIST) || echo $(ECO_DIR)/synth/vsync.v); \
	    yosys -q -p "$(foreach lib,$(ECO_LIBERTY),read_liberty -lib $(lib);) read_verilog $$netlist; write_json $(ECO_DIR)/$$side.json" \
	      > $(ECO_DIR)/$$side.json.log 2>&1 || { tail -5 $(ECO_DIR)/$$side.json.log; exit 1; }; \
	  done; \
	  ECO_START=$(ECO_START) ECO_CELLS=$(ECO_DIR)/start_cells.txt openroad -no_init -exit eco/scripts/cells.tcl \
	    > $(ECO_DIR)/start_cells.log 2>&1 || { tail -5 $(ECO_DIR)/start_cells.log; exit 1; }; \
	  python3 eco/cones.py --old $(ECO_DIR)/old.json --new $(ECO_DIR)/new.json --database-cells $(ECO_DIR)/start_cells.txt \
	    --plan $(ECO_DIR)/plan.tcl --report $(ECO_DIR)/plan.txt --liberty $(ECO_LIBERTY) || exit 1; \
	  echo $$stamp > $(ECO_DIR)/plan.stamp; \
	fi

# eco_stage NAME, INPUTS
define eco_stage
	@mkdir -p $(ECO_PNR)
	@stamp=$$($(call input_hash,$(2) flow/scripts/load.tcl eco/scripts/$(1).tcl $(CONSTRAINTS))); \
	if [ -f $(ECO_PNR)/$(1).odb ] && [ "$$(cat $(ECO_PNR)/$(1).stamp 2>/dev/null)" = "$$stamp" ]; then \
	  echo "eco $(1): inputs unchanged"; \
	else \
	  rm -f $(ECO_PNR)/$(1).stamp; \
	  start=$$(date +%s); \
	  PNR_DIR=$(ECO_PNR) FINAL_DIR=$(ECO_FINAL) ECO_START=$(ECO_START) ECO_PLAN=$(ECO_DIR)/plan.tcl ECO_CELLS=$(ECO_DIR)/start_cells.txt \
	    $(OPENROAD) eco/scripts/$(1).tcl > $(ECO_PNR)/$(1).log 2>&1 || { tail -30 $(ECO_PNR)/$(1).log; exit 1; }; \
	  echo $$stamp > $(ECO_PNR)/$(1).stamp; \
	  echo "eco $(1): $$(( $$(date +%s) - start )) s"; \
	fi
endef

eco1-patch: eco1-plan
	$(call eco_stage,patch,$(ECO_DIR)/plan.stamp)
	@cat $(ECO_PNR)/reports/patch_summary.txt

eco1-route: eco1-patch
	$(call eco_stage,route,$(ECO_PNR)/patch.stamp flow/scripts/extract.tcl flow/scripts/extracted.tcl)

# the last violations, on the extracted routes
eco1-repair: eco1-route
	$(call eco_stage,repair,$(ECO_PNR)/route.stamp flow/scripts/extract.tcl flow/scripts/extracted.tcl)

eco1: eco1-repair
	$(call eco_stage,final,$(ECO_PNR)/repair.stamp flow/scripts/extracted.tcl)
	@if [ ! -f $(ECO_FINAL)/vsync.gds ] || [ $(ECO_PNR)/final.stamp -nt $(ECO_FINAL)/vsync.gds ]; then \
	  start=$$(date +%s); \
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(ECO_FINAL)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(ECO_FINAL) \
	    --map-files $(PLATFORM_DIR)/sg13g2.map; \
	  GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=vsync -rd in_def=$(ECO_FINAL)/vsync.def -rd in_files="$(KLAYOUT_GDS)" \
	    -rd seal_file= -rd out_file=$(ECO_FINAL)/vsync.gds -rd tech_file=$(ECO_FINAL)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ECO_FINAL)/gds.log 2>&1 || { tail -30 $(ECO_FINAL)/gds.log; exit 1; }; \
	  echo "eco gds: $$(( $$(date +%s) - start )) s"; \
	fi

# hand-off views of ECO 1's database, by the same target as release 1.1's
eco1-views: eco1
	$(MAKE) --no-print-directory views FLOW_DIR=$(ECO_DIR) VIEWS_DESIGN_TARGET= POWER_REPORTS_TARGET=

# The sign-off of ECO 1 with every own check, each on the ECO's database, its
# patched bench and its vectors. Each runs whatever the others gave.
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))' 2>/dev/null)
ECO_POWER = POWER_DIR=$(ECO_DIR)/power/final POWER_SOURCE_DB=$(ECO_FINAL)/vsync.odb POWER_SPEF=$(ECO_FINAL)/vsync.spef \
  POWER_BENCH=$(ECO_SRC)/tb/vsync_tb.sv POWER_CASES=$(ECO_SRC)/tests/cases
ECO_CHECKS = CHECKS_DIR=$(ECO_DIR)/checks

.PHONY: eco1-signoff eco1-targets
eco1-signoff: eco1-views
	@failed=""; \
	signoff run signoff/vsync_eco1.toml -j $(JOBS) --record --out build/signoff/vsync_eco1 || failed="$$failed signoff"; \
	$(MAKE) check-handoff-sdc FLOW_DIR=$(ECO_DIR) HANDOFF_CHECK_DIR=$(ECO_DIR)/handoff_check || failed="$$failed check-handoff-sdc"; \
	$(MAKE) fourstate $(ECO_CHECKS) CHECKS_RTL="$(ECO_RTL)" || failed="$$failed fourstate"; \
	$(MAKE) scan-shift $(ECO_CHECKS) SCAN_NETLIST=$(ECO_FINAL)/vsync.v || failed="$$failed scan-shift"; \
	$(MAKE) gated-share $(ECO_CHECKS) GATED_SHARE_INPUTS="$(ECO_DIR)/synth/vsync.v $(ECO_FINAL)/vsync.odb" || failed="$$failed gated-share"; \
	$(MAKE) power-estimate $(ECO_POWER) || failed="$$failed power-estimate"; \
	$(MAKE) power-reports $(ECO_POWER) || failed="$$failed power-reports"; \
	$(MAKE) eco1-targets || failed="$$failed eco1-targets"; \
	if [ -n "$$failed" ]; then echo "make eco1-signoff: failed:$$failed"; exit 1; fi

# the ECO's own targets against release 1.1: full load at most 0.1 mW above
# it, half load at most 57% and idle at most 10% of full load
eco1-targets:
	python3 eco/targets.py build/power/final/reports $(ECO_DIR)/power/final/reports

# a full load 0.2 mW above release 1.1 must fail
.PHONY: eco1-targets-bad
eco1-targets-bad:
	@mkdir -p $(ECO_DIR)/targets_bad
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  row = re.search(r"^full load +\S+ +(\S+)", text, re.M); \
	  print(text[:row.start(1)] + f"{float(row.group(1)) + 0.2:.3f}" + text[row.end(1):], end="")' \
	  build/power/final/reports/summary.rpt > $(ECO_DIR)/targets_bad/summary.rpt
	@if python3 eco/targets.py build/power/final/reports $(ECO_DIR)/targets_bad > $(ECO_DIR)/targets_bad/targets.log 2>&1; then \
	  cat $(ECO_DIR)/targets_bad/targets.log; echo "eco1-targets-bad: a rise of 0.2 mW passed"; exit 1; fi
	@cat $(ECO_DIR)/targets_bad/targets.log
	@grep -q "full load rise +0.200 mW (at most 0.1) FAIL" $(ECO_DIR)/targets_bad/targets.log \
	  || { echo "eco1-targets-bad: failed for another reason"; exit 1; }
	@echo "eco1-targets-bad: rejected, as it must be"

# the except list of ECO 1's [frozen] table, from the patch report
.PHONY: eco1-frozen
eco1-frozen:
	python3 eco/frozen_except.py $(ECO_PNR)/reports/patch.txt signoff/vsync_eco1.toml

# the cells that ECO 1 added and removed, over the placement of its database
.PHONY: eco1-picture
eco1-picture: eco1
	$(MAKE) --no-print-directory pictures PICTURE_DB=$(ECO_FINAL)/vsync.odb PICTURE_DIR=$(ECO_DIR)/pictures
	ECO_CELLS=$(ECO_DIR)/start_cells.txt ECO_FINAL_DB=$(ECO_FINAL)/vsync.odb ECO_START=$(ECO_START) \
	  ECO_PICTURE_DATA=$(ECO_DIR)/pictures/changes.tsv openroad -no_init -exit eco/picture.tcl > $(ECO_DIR)/pictures/changes.log 2>&1 \
	  || { tail -5 $(ECO_DIR)/pictures/changes.log; exit 1; }
	$(or $(PYTHON_EXE),python3) eco/picture.py $(ECO_DIR)/pictures/picture_cells.tsv $(ECO_DIR)/pictures/changes.tsv $(ECO_DIR)/pictures/eco1_changes.png
