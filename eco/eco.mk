# ECO 2 on the routed database that make final builds (the base layout), in
# metal and via layers only, by make eco2. The change is a patch, applied to a
# copy of the sources under build/eco/src. Its synthesis with the flow's settings is the netlist that
# the equivalence check compares, and a second synthesis, mapped onto the
# spare cells' masters only, gives the cells that the patch needs. These are
# assigned to spare cells of the base layout's islands and wired by the Tcl
# stages of eco/scripts.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PNR := $(ECO_DIR)/pnr
ECO_FINAL := $(ECO_DIR)/final
ECO_PATCH := eco/eco2.patch
ECO_START := build/flow/final/vsync.odb
ECO_SOURCES = design.json Makefile $(shell git ls-files rtl model tb tests flow constraints formal scripts 2>/dev/null || \
  find rtl model tb tests flow constraints formal scripts -type f)

.PHONY: eco2-source eco2-synth eco2-map eco2-plan eco2-patch eco2-route eco2-repair eco2 eco2-views eco2-sim

# the patched copy, its vectors from the patched generator, and a design file
# for the sign-off command whose paths lead into the copy
eco2-source:
	@stamp=$$($(call input_hash,$(ECO_PATCH) $(ECO_SOURCES) eco/design_json.py)); \
	if [ -f $(ECO_DIR)/design.json ] && [ "$$(cat $(ECO_DIR)/source.stamp 2>/dev/null)" = "$$stamp" ]; then \
	  echo "eco2-source: inputs unchanged"; \
	else \
	  rm -rf $(ECO_SRC) $(ECO_DIR)/source.stamp; \
	  mkdir -p $(ECO_SRC); \
	  tar -cf - $(sort $(ECO_SOURCES)) | tar -xf - -C $(ECO_SRC); \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $(ECO_PATCH) || { echo "eco2-source: the patch does not apply"; exit 1; }; \
	  $(MAKE) --no-print-directory -C $(ECO_SRC) vectors > $(ECO_DIR)/vectors.log 2>&1 || { tail -20 $(ECO_DIR)/vectors.log; exit 1; }; \
	  python3 eco/design_json.py $(ECO_SRC) > $(ECO_DIR)/design.json; \
	  echo $$stamp > $(ECO_DIR)/source.stamp; \
	  echo "eco2-source: patched copy in $(ECO_SRC)"; \
	fi

# the bench of the patched copy on its RTL, outside the sign-off command
eco2-sim: eco2-source
	$(MAKE) --no-print-directory -C $(ECO_SRC) model-test sim

# the patch still applies, and its model, bench and spoiled copies behave
.PHONY: eco2-ci
eco2-ci: eco2-source
	$(MAKE) --no-print-directory -C $(ECO_SRC) model-test sim sim-idle sim-sat-count-bad

eco2-synth: eco2-source
	@$(MAKE) --no-print-directory -C $(ECO_SRC) synth
	@mkdir -p $(ECO_DIR)/synth
	@cmp -s $(ECO_SRC)/build/flow/synth/vsync.v $(ECO_DIR)/synth/vsync.v || cp $(ECO_SRC)/build/flow/synth/vsync.v $(ECO_DIR)/synth/vsync.v

# The patched RTL mapped onto the masters of the spare cells alone, with the
# flow's other settings. Only the cells of the changed cones are taken from it.
# The three-input and and-or gates are left out, because an island holds
# only two or five of each, and the plan then took them from islands across
# the die. The read of SAT_COUNT names its and-or cells in the RTL.
SPARE_MASTERS = sg13g2_inv_1 sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_xor2_1 \
  sg13g2_xnor2_1 sg13g2_mux2_1 sg13g2_buf_1 sg13g2_buf_2 \
  sg13g2_buf_4
ECO_STDCELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_MAP_KEEP = $(SPARE_MASTERS) sg13g2_dfrbpq_1 sg13g2_dfrbp_1 sg13g2_sdfrbpq_1 sg13g2_slgcp_1 sg13g2_dllrq_1 \
  sg13g2_tiehi sg13g2_tielo
ECO_MAP_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 ${filter-out $(ECO_MAP_KEEP),${shell \
  grep -o 'cell *( *"\?sg13g2_[a-z0-9_]*' $(ECO_STDCELL_LIB) | sed 's/.*( *"\?//'}}
eco2-map: eco2-source
	@mkdir -p $(ECO_DIR)/map
	@stamp=$$($(call input_hash,$(ECO_DIR)/source.stamp eco/eco.mk)); \
	if [ -f $(ECO_DIR)/map/vsync.v ] && [ "$$(cat $(ECO_DIR)/map.stamp 2>/dev/null)" = "$$stamp" ]; then \
	  echo "eco2-map: inputs unchanged"; \
	else \
	  rm -rf $(ECO_DIR)/map.stamp $(addprefix $(ECO_DIR)/map/,logs objects reports results); \
	  TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(ECO_SRC)/flow/config.mk \
	    WORK_HOME=$(CURDIR)/$(ECO_DIR)/map NUM_CORES=$(FLOW_THREADS) NUM_TX=$(NUM_TX) "DONT_USE_CELLS=$(ECO_MAP_DONT_USE)" \
	    synth > $(ECO_DIR)/map/synth.log 2>&1 || { tail -30 $(ECO_DIR)/map/synth.log; exit 1; }; \
	  cp $(ECO_DIR)/map/results/ihp-sg13g2/vsync/base/1_2_yosys.v $(ECO_DIR)/map/vsync.v; \
	  echo $$stamp > $(ECO_DIR)/map.stamp; \
	  echo "eco2-map: patched RTL mapped onto the spare masters"; \
	fi

# the registers whose inputs changed, the cells that carry their cones, and
# the spare cell that each takes. Old logic with less than 1.5 ns of setup
# slack is rebuilt rather than loaded, unless a changed input extends it,
# because new loads on the register file's decode nets cost its paths from
# the request up to 0.9 ns.
ECO_SLACK_LIMIT = 1.5
# buffers ahead of the final buf_4 in the clock chain of each island's used
# flops, about 0.03 ns each at the fast corner
ECO_CLOCK_CHAIN = 15
ECO_LIBERTY = $(ECO_STDCELL_LIB) \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
eco2-plan: final eco2-synth eco2-map
	@stamp=$$($(call input_hash,$(NETLIST) $(ECO_DIR)/map/vsync.v $(PNR_DIR)/final.stamp eco/cones.py eco/assign.py \
	  eco/scripts/survey.tcl eco/scripts/critical.tcl $(ECO_LIBERTY))); \
	if [ -f $(ECO_DIR)/assign.tcl ] && [ "$$(cat $(ECO_DIR)/plan.stamp 2>/dev/null)" = "$$stamp" ]; then \
	  echo "eco2-plan: inputs unchanged"; \
	else \
	  rm -f $(ECO_DIR)/plan.stamp; \
	  for side in old new; do \
	    netlist=$$([ $$side = old ] && echo $(NETLIST) || echo $(ECO_DIR)/map/vsync.v); \
	    yosys -q -p "$(foreach lib,$(ECO_LIBERTY),read_liberty -lib $(lib);) read_verilog $$netlist; write_json $(ECO_DIR)/$$side.json" \
	      > $(ECO_DIR)/$$side.json.log 2>&1 || { tail -5 $(ECO_DIR)/$$side.json.log; exit 1; }; \
	  done; \
	  ECO_START=$(ECO_START) ECO_CELLS=$(ECO_DIR)/start_cells.txt ECO_ISLANDS=$(ECO_DIR)/islands.txt \
	    openroad -no_init -exit eco/scripts/survey.tcl > $(ECO_DIR)/survey.log 2>&1 || { tail -5 $(ECO_DIR)/survey.log; exit 1; }; \
	  awk '{print $$1, $$2}' $(ECO_DIR)/start_cells.txt > $(ECO_DIR)/start_masters.txt; \
	  rm -rf $(ECO_DIR)/proofs; mkdir -p $(ECO_DIR)/proofs; \
	  PNR_DIR=$(ECO_DIR) ECO_START=$(ECO_START) ECO_START_SPEF=$(FINAL_DIR)/vsync.spef ECO_SLACK_LIMIT=$(ECO_SLACK_LIMIT) \
	    ECO_CRITICAL=$(ECO_DIR)/critical.txt $(OPENROAD) eco/scripts/critical.tcl > $(ECO_DIR)/critical.log 2>&1 \
	    || { tail -5 $(ECO_DIR)/critical.log; exit 1; }; \
	  python3 eco/cones.py --old $(ECO_DIR)/old.json --new $(ECO_DIR)/new.json --database-cells $(ECO_DIR)/start_masters.txt \
	    --plan $(ECO_DIR)/plan.tcl --report $(ECO_DIR)/plan.txt --json $(ECO_DIR)/plan.json --liberty $(ECO_LIBERTY) \
	    --avoid $(ECO_DIR)/critical.txt --proofs $(ECO_DIR)/proofs || exit 1; \
	  python3 eco/assign.py --plan $(ECO_DIR)/plan.json --cells $(ECO_DIR)/start_cells.txt --islands $(ECO_DIR)/islands.txt \
	    --tcl $(ECO_DIR)/assign.tcl --report $(ECO_DIR)/assign.txt --critical $(ECO_DIR)/critical.txt || exit 1; \
	  echo $$stamp > $(ECO_DIR)/plan.stamp; \
	fi

# eco_stage NAME, INPUTS, ENVIRONMENT
define eco_stage
	@mkdir -p $(ECO_PNR)
	@stamp=$$($(call input_hash,$(2) flow/scripts/load.tcl eco/scripts/$(1).tcl $(CONSTRAINTS))); \
	if [ -f $(ECO_PNR)/$(4).odb ] && [ "$$(cat $(ECO_PNR)/$(4).stamp 2>/dev/null)" = "$$stamp" ]; then \
	  echo "eco $(4): inputs unchanged"; \
	else \
	  rm -f $(ECO_PNR)/$(4).stamp; \
	  start=$$(date +%s); \
	  PNR_DIR=$(ECO_PNR) FINAL_DIR=$(ECO_FINAL) ECO_START=$(ECO_START) ECO_ASSIGN=$(ECO_DIR)/assign.tcl \
	    ECO_CLOCK_CHAIN=$(ECO_CLOCK_CHAIN) ECO_CRITICAL=$(ECO_DIR)/critical.txt $(3) \
	    $(OPENROAD) eco/scripts/$(1).tcl > $(ECO_PNR)/$(4).log 2>&1 || { tail -30 $(ECO_PNR)/$(4).log; exit 1; }; \
	  echo $$stamp > $(ECO_PNR)/$(4).stamp; \
	  echo "eco $(4): $$(( $$(date +%s) - start )) s"; \
	fi
endef

eco2-patch: eco2-plan
	$(call eco_stage,patch,$(ECO_DIR)/plan.stamp eco/eco.mk,,patch)
	@grep "^ECO 2" $(ECO_PNR)/patch.log

eco2-route: eco2-patch
	$(call eco_stage,route,$(ECO_PNR)/patch.stamp,ECO_ROUTE_FROM=patch ECO_ROUTE_TO=route,route)

# hold on the extracted routes, mended with spare buffers, and routed again
eco2-repair: eco2-route
	$(call eco_stage,repair,$(ECO_PNR)/route.stamp flow/scripts/extract.tcl flow/scripts/extracted.tcl,,repair)
	$(call eco_stage,route,$(ECO_PNR)/repair.stamp,ECO_ROUTE_FROM=repair ECO_ROUTE_TO=repair_route,repair_route)

eco2: eco2-repair
	$(call eco_stage,final,$(ECO_PNR)/repair_route.stamp flow/scripts/extracted.tcl,,final)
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

# hand-off views of ECO 2's database, by the same target as the base layout's
eco2-views: eco2
	$(MAKE) --no-print-directory views FLOW_DIR=$(ECO_DIR) VIEWS_DESIGN_TARGET= POWER_REPORTS_TARGET=

# The sign-off of ECO 2 with every own check, each on the ECO's database, its
# patched bench and its vectors. Each runs whatever the others gave.
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))' 2>/dev/null)
ECO_POWER = POWER_DIR=$(ECO_DIR)/power/final POWER_SOURCE_DB=$(ECO_FINAL)/vsync.odb POWER_SPEF=$(ECO_FINAL)/vsync.spef \
  POWER_BENCH=$(ECO_SRC)/tb/vsync_tb.sv POWER_CASES=$(ECO_SRC)/tests/cases
ECO_CHECKS = CHECKS_DIR=$(ECO_DIR)/checks
ECO_MODELS = $(wildcard $(ECO_SRC)/tb/models/*.v) $(CHECKS_SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(CHECKS_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: eco2-signoff eco2-targets eco2-targets-bad eco2-frozen
eco2-signoff: eco2-views
	@failed=""; \
	signoff run signoff/vsync_eco2.toml -j $(JOBS) --record --out build/signoff/vsync_eco2 || failed="$$failed signoff"; \
	$(MAKE) eco2-cone-proofs || failed="$$failed eco2-cone-proofs"; \
	$(MAKE) check-handoff-sdc FLOW_DIR=$(ECO_DIR) HANDOFF_CHECK_DIR=$(ECO_DIR)/handoff_check || failed="$$failed check-handoff-sdc"; \
	$(MAKE) check-views FLOW_DIR=$(ECO_DIR) VIEWS_CHECK_DIR=$(ECO_DIR)/views_check || failed="$$failed check-views"; \
	$(MAKE) -C $(ECO_SRC) sim-idle sim-sat-count-bad || failed="$$failed eco2-sim"; \
	$(MAKE) fourstate $(ECO_CHECKS) CHECKS_RTL="$(ECO_RTL)" CHECKS_MODELS="$(ECO_MODELS)" || failed="$$failed fourstate"; \
	$(MAKE) scan-shift $(ECO_CHECKS) SCAN_NETLIST=$(ECO_FINAL)/vsync.v || failed="$$failed scan-shift"; \
	$(MAKE) gated-share $(ECO_CHECKS) GATED_SHARE_INPUTS="$(ECO_DIR)/synth/vsync.v $(ECO_FINAL)/vsync.odb" || failed="$$failed gated-share"; \
	$(MAKE) check-spares $(ECO_CHECKS) PLACED_ODB=build/flow/pnr/place.odb FINAL_ODB=$(ECO_FINAL)/vsync.odb || failed="$$failed check-spares"; \
	$(MAKE) power-estimate $(ECO_POWER) || failed="$$failed power-estimate"; \
	$(MAKE) power-reports $(ECO_POWER) || failed="$$failed power-reports"; \
	$(MAKE) power-targets $(ECO_POWER) || failed="$$failed power-targets"; \
	$(MAKE) eco2-targets || failed="$$failed eco2-targets"; \
	if [ -n "$$failed" ]; then echo "make eco2-signoff: failed:$$failed"; exit 1; fi

# the ECO's own power targets against the base layout: full load at most 1% above
# it, half load at most 57% and idle at most 10% of full load
eco2-targets:
	python3 eco/targets.py build/power/final/reports $(ECO_DIR)/power/final/reports

# a full load 2% above the base layout must fail
eco2-targets-bad:
	@mkdir -p $(ECO_DIR)/targets_bad
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  row = re.search(r"^full load +\S+ +(\S+)", text, re.M); \
	  print(text[:row.start(1)] + f"{float(row.group(1)) * 1.02:.3f}" + text[row.end(1):], end="")' \
	  build/power/final/reports/summary.rpt > $(ECO_DIR)/targets_bad/summary.rpt
	@if python3 eco/targets.py build/power/final/reports $(ECO_DIR)/targets_bad > $(ECO_DIR)/targets_bad/targets.log 2>&1; then \
	  cat $(ECO_DIR)/targets_bad/targets.log; echo "eco2-targets-bad: a rise of 2% passed"; exit 1; fi
	@cat $(ECO_DIR)/targets_bad/targets.log
	@grep -q "^eco targets: full load .* FAIL" $(ECO_DIR)/targets_bad/targets.log \
	  || { echo "eco2-targets-bad: failed for another reason"; exit 1; }
	@echo "eco2-targets-bad: rejected, as it must be"

# the except list of ECO 2's [frozen] table, from the patch report
.PHONY: eco2-frozen
eco2-frozen: eco2-patch
	python3 eco/frozen_except.py $(ECO_PNR)/reports/patch_cells.txt signoff/vsync_eco2.toml

# Own proof for the registers that the sign-off command's equivalence check
# leaves undecided (its points.txt): each one's next state in ECO 2's final
# netlist equals that in the base layout's final netlist, and in the patched RTL that
# in the base RTL (eco/cone_proofs.py says what it leaves out).
ECO_CONE_POINTS ?= build/signoff/vsync_eco2/equiv/points.txt
ECO_CONE_DIR := $(ECO_DIR)/cone_proofs
cone_proofs = python3 eco/cone_proofs.py --points $(1) --old-netlist $(FINAL_DIR)/vsync.v --new-netlist $(2) \
  --old-rtl rtl --new-rtl $(3) --cells formal/cells.v --liberty $(ECO_LIBERTY) --folder $(4)

.PHONY: eco2-cone-proofs eco2-cone-proofs-bad
eco2-cone-proofs:
	@test -s $(ECO_CONE_POINTS) || { echo "eco2-cone-proofs: $(ECO_CONE_POINTS) missing or empty: run the sign-off of ECO 2 first"; exit 1; }
	@rm -rf $(ECO_CONE_DIR); mkdir -p $(ECO_CONE_DIR)
	$(call cone_proofs,$(ECO_CONE_POINTS),$(ECO_FINAL)/vsync.v,$(ECO_SRC)/rtl,$(ECO_CONE_DIR))

# each spoiled input must fail, and for the reason spoiled
ECO_CONE_BAD := $(ECO_CONE_DIR)_bad
eco2-cone-proofs-bad:
	@rm -rf $(ECO_CONE_BAD); mkdir -p $(ECO_CONE_BAD)
	python3 eco/spoil_cone_inputs.py $(ECO_FINAL)/vsync.v $(ECO_SRC)/rtl $(ECO_CONE_BAD)
	@expect_fail() { \
	  log=$(ECO_CONE_BAD)/$$1.log; reason="$$2"; shift 2; \
	  if "$$@" > $$log 2>&1; then cat $$log; echo "eco2-cone-proofs-bad: $$log passed a spoiled input"; exit 1; fi; \
	  grep -q -e "$$reason" $$log || { tail -5 $$log; echo "eco2-cone-proofs-bad: $$log failed for another reason"; exit 1; }; \
	  grep -e "$$reason" $$log | head -3; \
	}; \
	expect_fail points "line 2 is not an undecided register" \
	  $(call cone_proofs,$(ECO_CONE_BAD)/points.txt,$(ECO_FINAL)/vsync.v,$(ECO_SRC)/rtl,$(ECO_CONE_BAD)/points_run) && \
	expect_fail layout "cone_proofs: layout: u_input_stage.sum_q\[12\] different" \
	  $(call cone_proofs,$(ECO_CONE_POINTS),$(ECO_CONE_BAD)/swapped_data.v,$(ECO_SRC)/rtl,$(ECO_CONE_BAD)/layout_run) && \
	expect_fail rtl "cone_proofs: rtl: u_input_stage.sum_q\[12\] different" \
	  $(call cone_proofs,$(ECO_CONE_POINTS),$(ECO_FINAL)/vsync.v,$(ECO_CONE_BAD)/rtl,$(ECO_CONE_BAD)/rtl_run)
	@echo "eco2-cone-proofs-bad: every spoiled input was rejected, as it must be"
