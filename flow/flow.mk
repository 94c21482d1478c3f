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
FINAL_DIR := $(FLOW_DIR)/final

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := constraints/common.sdc constraints/func.sdc constraints/shift.sdc
SYNTH_INPUTS = design.json flow/config.mk $(RTL_FILES) $(CONSTRAINTS)

.PHONY: synth floorplan pdn spares global_place place scan cts global_route route eco final views ci-flow sizing check-floorplan check-floorplan-bad ci-checks-bad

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
	  PNR_DIR=$(PNR_DIR) NETLIST=$(NETLIST) FINAL_DIR=$(FINAL_DIR) $(OPENROAD) flow/scripts/$(1).tcl > $(PNR_DIR)/$(1).log 2>&1 \
	    || { tail -30 $(PNR_DIR)/$(1).log; exit 1; }; \
	  echo $$stamp > $(PNR_DIR)/$(1).stamp; \
	  echo "$(1): $$(( $$(date +%s) - start )) s"; \
	fi
endef

floorplan: synth
	$(call run_stage,floorplan,$(NETLIST))

pdn: floorplan
	$(call run_stage,pdn,$(PNR_DIR)/floorplan.stamp)

# spare cells for metal-only changes, fixed in islands ahead of placement
spares: pdn
	$(call run_stage,spares,$(PNR_DIR)/pdn.stamp flow/scripts/spare_cells.tcl)

global_place: spares
	$(call run_stage,global_place,$(PNR_DIR)/spares.stamp)

place: global_place
	$(call run_stage,place,$(PNR_DIR)/global_place.stamp)

scan: place
	$(call run_stage,scan,$(PNR_DIR)/place.stamp)

cts: scan
	$(call run_stage,cts,$(PNR_DIR)/scan.stamp)

global_route: cts
	$(call run_stage,global_route,$(PNR_DIR)/cts.stamp)

route: global_route
	$(call run_stage,route,$(PNR_DIR)/global_route.stamp)

# repair on the extracted routes, with incremental routing
eco: route
	$(call run_stage,eco,$(PNR_DIR)/route.stamp flow/scripts/extract.tcl flow/scripts/extracted.tcl)

# database, DEF and netlist from openroad, then the GDS merged with the
# cells' and the SRAM's layouts by klayout
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KLAYOUT_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
KLAYOUT_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds

final: eco
	$(call run_stage,final,$(PNR_DIR)/eco.stamp flow/scripts/extracted.tcl)
	@if [ ! -f $(FINAL_DIR)/vsync.gds ] || [ $(PNR_DIR)/final.stamp -nt $(FINAL_DIR)/vsync.gds ]; then \
	  start=$$(date +%s); \
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(FINAL_DIR)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(FINAL_DIR) \
	    --map-files $(PLATFORM_DIR)/sg13g2.map; \
	  GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=vsync -rd in_def=$(FINAL_DIR)/vsync.def -rd in_files="$(KLAYOUT_GDS)" \
	    -rd seal_file= -rd out_file=$(FINAL_DIR)/vsync.gds -rd tech_file=$(FINAL_DIR)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(FINAL_DIR)/gds.log 2>&1 || { tail -30 $(FINAL_DIR)/gds.log; exit 1; }; \
	  echo "gds: $$(( $$(date +%s) - start )) s"; \
	fi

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

# the ci checks on a copy with two macros overlapping, one SRAM off its supply
# and a constraint that names a missing port, which must fail all three
ci-checks-bad:
	PNR_DIR=$(PNR_DIR) STAGE_DB=$(PNR_DIR)/global_place.odb $(OPENROAD) flow/scripts/spoil_ci.tcl > $(PNR_DIR)/spoil_ci.log 2>&1
	@PNR_DIR=$(PNR_DIR) STAGE_DB=$(PNR_DIR)/spoiled_ci.odb EXTRA_SDC=tests/cases/ci_bad/unmatched.sdc \
	  $(OPENROAD) flow/scripts/ci_checks.tcl > $(PNR_DIR)/ci_checks_bad.log 2>&1; \
	grep "^CHECK" $(PNR_DIR)/ci_checks_bad.log; \
	grep -q "CHECK FAIL macro_placement" $(PNR_DIR)/ci_checks_bad.log || { echo "ci-checks-bad: overlap not caught"; exit 1; }; \
	grep -q "CHECK FAIL supplies" $(PNR_DIR)/ci_checks_bad.log || { echo "ci-checks-bad: open supply not caught"; exit 1; }; \
	grep -E -q "WARNING STA-[0-9]+\].* not found" $(PNR_DIR)/ci_checks_bad.log || { echo "ci-checks-bad: unmatched constraint not caught"; exit 1; }; \
	echo "ci checks rejected the spoiled database, as they must"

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

# hand-off views of the final database: the abstract LEF, and a Liberty model
# with its hold model and the scaled SPEF of each corner, each corner in a
# session of its own, with the netlist, GDS and constraints beside them. The
# power reports come from their own target, named in POWER_REPORTS_TARGET
# once it exists. VIEWS_DESIGN_TARGET= takes build/flow/final as it stands.
# The constraints that a chip-level session reads without the sign-off
# command's files come from handoff-sdc.
VIEW_DIR := $(FLOW_DIR)/views
VIEW_THREADS := 4
VIEWS_DESIGN_TARGET ?= final
POWER_REPORTS_TARGET ?=
views: $(VIEWS_DESIGN_TARGET) $(POWER_REPORTS_TARGET)
	@mkdir -p $(VIEW_DIR)
	@rm -f $(VIEW_DIR)/vsync.lef
	@for corner in slow typ fast; do \
	  rm -f $(VIEW_DIR)/vsync_$$corner.lib $(VIEW_DIR)/vsync_$${corner}_min.lib; \
	  VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) FINAL_DIR=$(FINAL_DIR) \
	    openroad -no_init -threads $(VIEW_THREADS) -exit flow/scripts/views.tcl > $(VIEW_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(VIEW_DIR)/$$corner.log; exit 1; }; \
	  test -s $(VIEW_DIR)/vsync_$$corner.lib -a -s $(VIEW_DIR)/vsync_$${corner}_min.lib \
	    || { echo "views: no Liberty model for $$corner"; exit 1; }; \
	  grep '^views:' $(VIEW_DIR)/$$corner.log | sed "s/^views:/views: $$corner:/"; \
	done
	@test -s $(VIEW_DIR)/vsync.lef || { echo "views: no LEF abstract"; exit 1; }
	$(PYTHON_EXE) scripts/check_views_lef.py $(VIEW_DIR)/vsync.lef $(FINAL_DIR)
	cp $(FINAL_DIR)/vsync.v $(FINAL_DIR)/vsync.gds $(VIEW_DIR)/
	cp $(CONSTRAINTS) $(VIEW_DIR)/
	$(MAKE) --no-print-directory handoff-sdc
	@ls -l $(VIEW_DIR)

# logic area by unit: the flow's synthesis with the hierarchy kept, for this
# measurement only (build/flow/units), buffers and ties left out
UNITS_NETLIST := $(FLOW_DIR)/results/ihp-sg13g2/vsync/units/1_2_yosys.v
area-units:
	$(ORFS) FLOW_VARIANT=units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 clean_synth > /dev/null
	$(ORFS) FLOW_VARIANT=units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 synth > $(FLOW_DIR)/synth_units.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/synth_units.log; exit 1; }
	yosys -q -p "read_liberty -lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
	  read_verilog $(UNITS_NETLIST); hierarchy -top vsync; write_json $(FLOW_DIR)/units.json" > $(FLOW_DIR)/units_json.log 2>&1 \
	  || { tail -10 $(FLOW_DIR)/units_json.log; exit 1; }
	python3 scripts/area_units.py $(FLOW_DIR)/units.json --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --csv $(FLOW_DIR)/area_units.csv | tee $(FLOW_DIR)/area_units.txt
