POWER_DIR ?= build/power
POWER_SOURCE_DB ?= build/flow/pnr/place.odb
POWER_DB ?= $(POWER_DIR)/$(notdir $(POWER_SOURCE_DB))
POWER_SPEF ?=
POWER_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
POWER_MODELS := $(POWER_DIR)/cells.v tb/models/sg13g2_slgcp_1.v \
                $(POWER_SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                $(POWER_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# the bench and its vectors; a patched copy's for an ECO
POWER_BENCH ?= tb/vsync_tb.sv
POWER_CASES ?=

# ten symbol periods from the second symbol, past reset and configuration
POWER_FROM_NS ?= 10416.25
POWER_TO_NS ?= 63747.45
POWER_PERIOD ?= 8.333

.PHONY: power-estimate power-estimate-bad power-reports power-reports-bad

# work on a copy, so that a flow run can rewrite its own database meanwhile
$(POWER_DB): $(POWER_SOURCE_DB)
	@mkdir -p $(dir $@)
	cp $< $@

$(POWER_DIR)/vsync.v: $(POWER_DB)
	echo "read_db $<; write_verilog $@" > $(POWER_DIR)/write_netlist.tcl
	openroad -no_init -exit $(POWER_DIR)/write_netlist.tcl > $(POWER_DIR)/write_netlist.log 2>&1 \
	  || { tail -5 $(POWER_DIR)/write_netlist.log; exit 1; }

$(POWER_DIR)/cells.v: $(POWER_LIBERTY)
	@mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(POWER_DIR)/cells.log 2>&1 \
	  || { tail -5 $(POWER_DIR)/cells.log; exit 1; }

# the netlist under the bench, with the Liberty cell models and the kit's SRAM model
$(POWER_DIR)/gate/Vpower_dump: $(POWER_MODELS) $(POWER_DIR)/vsync.v $(POWER_BENCH) tb/power_dump.sv
	@mkdir -p $(POWER_DIR)/gate
	verilator --binary --timing --trace --trace-underscore --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique --top-module power_dump \
	  --Mdir $(POWER_DIR)/gate/obj -o ../Vpower_dump $(POWER_MODELS) $(POWER_DIR)/vsync.v $(POWER_BENCH) tb/power_dump.sv \
	  > $(POWER_DIR)/gate/build.log 2>&1 || { tail -20 $(POWER_DIR)/gate/build.log; exit 1; }

# each run once in full for its verdict, and once dumped over the window
$(POWER_DIR)/%.vcd: $(POWER_DIR)/gate/Vpower_dump
	$< +test=$* $(if $(POWER_CASES),+cases=$(POWER_CASES)) +period_ns=$(POWER_PERIOD) > $(POWER_DIR)/$*.verdict.log 2>&1; \
	verdict=$$(grep -v -e '^FIGURE ' -e '^- ' -e '^ *$$' $(POWER_DIR)/$*.verdict.log | tail -n 1); \
	[ "$$verdict" = "BENCH PASS" ] || { echo "power: $* fails on the netlist ($(POWER_DIR)/$*.verdict.log)"; exit 1; }
	$< +test=$* $(if $(POWER_CASES),+cases=$(POWER_CASES)) +period_ns=$(POWER_PERIOD) +dump_file=$@ +dump_from_ns=$(POWER_FROM_NS) +dump_to_ns=$(POWER_TO_NS) \
	  > $(POWER_DIR)/$*.dump.log 2>&1 || { tail -5 $(POWER_DIR)/$*.dump.log; exit 1; }

power_env = FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) \
            POWER_VCD_SCOPE=power_dump/bench/dut

power-estimate: $(POWER_DB) $(POWER_DIR)/workload.vcd $(POWER_DIR)/halfload.vcd $(POWER_DIR)/idle.vcd
	@$(power_env) POWER_REPORT_DIR=$(POWER_DIR) \
	  POWER_RUNS="workload=$(POWER_DIR)/workload.vcd halfload=$(POWER_DIR)/halfload.vcd idle=$(POWER_DIR)/idle.vcd" \
	  openroad -no_init -threads 1 -exit scripts/power_report.tcl > $(POWER_DIR)/power.log 2>&1; code=$$?; \
	grep '^power:' $(POWER_DIR)/power.log || tail -20 $(POWER_DIR)/power.log; \
	exit $$code

# idle given the activity of full load must fail its ratio
power-estimate-bad: $(POWER_DB) $(POWER_DIR)/workload.vcd $(POWER_DIR)/halfload.vcd
	@mkdir -p $(POWER_DIR)/bad
	@if $(power_env) POWER_REPORT_DIR=$(POWER_DIR)/bad \
	    POWER_RUNS="workload=$(POWER_DIR)/workload.vcd halfload=$(POWER_DIR)/halfload.vcd idle=$(POWER_DIR)/workload.vcd" \
	    openroad -no_init -threads 1 -exit scripts/power_report.tcl > $(POWER_DIR)/bad/power.log 2>&1; then \
	  echo "power-estimate-bad: the swapped activity passed"; exit 1; \
	fi
	@grep '^power:' $(POWER_DIR)/bad/power.log
	@grep -q '^power: FAIL idle/full' $(POWER_DIR)/bad/power.log \
	  || { echo "power-estimate-bad: failed for another reason"; exit 1; }
	@echo "power-estimate-bad: rejected, as it must be"

# one report per bench run, by unit, clock gate and SRAM, and a summary. A
# missed ratio is written in them, and the verdict stays with power-estimate.
POWER_REPORTS_DIR ?= $(POWER_DIR)/reports
power_runs = full_load=$(POWER_DIR)/workload.vcd half_load=$(POWER_DIR)/halfload.vcd idle=$(POWER_DIR)/idle.vcd

power-reports: $(POWER_DB) $(POWER_DIR)/workload.vcd $(POWER_DIR)/halfload.vcd $(POWER_DIR)/idle.vcd
	@rm -rf $(POWER_REPORTS_DIR)
	@mkdir -p $(POWER_REPORTS_DIR)
	@$(power_env) POWER_REPORT_DIR=$(POWER_REPORTS_DIR) POWER_RUNS="$(power_runs)" \
	  openroad -no_init -threads 1 -exit scripts/power_units.tcl > $(POWER_DIR)/power_units.log 2>&1; code=$$?; \
	grep '^power:' $(POWER_DIR)/power_units.log || tail -20 $(POWER_DIR)/power_units.log; \
	exit $$code

# The reports must refuse an idle VCD dumped without the names that start with
# an underscore, and a SPEF cut after its first thousand nets, each for its own
# reason.
$(POWER_DIR)/bad/idle_no_underscore.vcd: $(POWER_DIR)/idle.vcd
	@mkdir -p $(dir $@)
	awk -f scripts/vcd_without_underscore.awk $< > $@

$(POWER_DIR)/bad/few_nets.spef: $(POWER_SPEF)
	@mkdir -p $(dir $@)
	awk '/^\*D_NET/ && ++nets > 1000 { exit } { print }' $< > $@

power-reports-bad: $(POWER_DB) $(POWER_DIR)/workload.vcd $(POWER_DIR)/halfload.vcd $(POWER_DIR)/bad/idle_no_underscore.vcd \
                   $(if $(POWER_SPEF),$(POWER_DIR)/bad/few_nets.spef)
	@mkdir -p $(POWER_DIR)/bad/vcd
	@if $(power_env) POWER_REPORT_DIR=$(POWER_DIR)/bad/vcd \
	    POWER_RUNS="idle=$(POWER_DIR)/bad/idle_no_underscore.vcd full_load=$(POWER_DIR)/workload.vcd half_load=$(POWER_DIR)/halfload.vcd" \
	    openroad -no_init -threads 1 -exit scripts/power_units.tcl > $(POWER_DIR)/bad/vcd.log 2>&1; then \
	  echo "power-reports-bad: the stripped VCD passed"; exit 1; \
	fi
	@grep '^power:' $(POWER_DIR)/bad/vcd.log || tail -5 $(POWER_DIR)/bad/vcd.log
	@grep -q '^power: FAIL idle: .* annotated [0-9]* of [0-9]* pins' $(POWER_DIR)/bad/vcd.log \
	  || { echo "power-reports-bad: the stripped VCD failed for another reason"; exit 1; }
ifneq ($(POWER_SPEF),)
	@mkdir -p $(POWER_DIR)/bad/spef
	@if $(power_env) POWER_SPEF=$(POWER_DIR)/bad/few_nets.spef POWER_REPORT_DIR=$(POWER_DIR)/bad/spef \
	    POWER_RUNS="$(power_runs)" \
	    openroad -no_init -threads 1 -exit scripts/power_units.tcl > $(POWER_DIR)/bad/spef.log 2>&1; then \
	  echo "power-reports-bad: the cut SPEF passed"; exit 1; \
	fi
	@grep '^power:' $(POWER_DIR)/bad/spef.log || tail -5 $(POWER_DIR)/bad/spef.log
	@grep -q '^power: FAIL parasitics:' $(POWER_DIR)/bad/spef.log \
	  || { echo "power-reports-bad: the cut SPEF failed for another reason"; exit 1; }
else
	@echo "power-reports-bad: no SPEF given, so the cut SPEF was not tried"
endif
	@echo "power-reports-bad: rejected, as it must be"

# the release's own power targets: full load at most release 1.2's, half load
# at most 57% and idle at most 10% of full load
.PHONY: power-targets power-targets-bad
power-targets:
	python3 scripts/power_targets.py $(POWER_REPORTS_DIR)/summary.rpt

# a full load 0.2 mW above the ceiling must fail
power-targets-bad:
	@mkdir -p $(POWER_DIR)/targets_bad
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  row = re.search(r"^full load +\S+ +(\S+)", text, re.M); \
	  print(text[:row.start(1)] + "28.131" + text[row.end(1):], end="")' \
	  $(POWER_REPORTS_DIR)/summary.rpt > $(POWER_DIR)/targets_bad/summary.rpt
	@if python3 scripts/power_targets.py $(POWER_DIR)/targets_bad/summary.rpt > $(POWER_DIR)/targets_bad/targets.log 2>&1; then \
	  cat $(POWER_DIR)/targets_bad/targets.log; echo "power-targets-bad: a full load of 28.131 mW passed"; exit 1; fi
	@cat $(POWER_DIR)/targets_bad/targets.log
	@grep -q "power targets: full load 28.131 mW .* FAIL" $(POWER_DIR)/targets_bad/targets.log \
	  || { echo "power-targets-bad: failed for another reason"; exit 1; }
	@echo "power-targets-bad: rejected, as it must be"
