SIM_BUILD ?= build/tb
SIM_DESIGN ?= design.json
SIM_JOBS ?= 2

sram_model_dir := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS ?= tb/models/sg13g2_slgcp_1.v \
              $(sram_model_dir)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
              $(sram_model_dir)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

design_field = $(shell python3 -c "import json; print(' '.join(json.load(open('$(SIM_DESIGN)'))$(1)))")
SIM_RTL ?= $(call design_field,['files'])
SIM_BENCH ?= $(call design_field,['bench']['files'])
SIM_PERIOD ?= $(shell python3 -c "import json; print(json.load(open('$(SIM_DESIGN)'))['clocks'][0]['period_ns'])")

SIM_VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -j $(SIM_JOBS) \
                      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
                      -DFUNCTIONAL --x-initial unique --x-assign unique --top-module vsync_tb

sim_sources = $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH)

# each plusargs entry runs once; a run passes when its last line is the verdict BENCH PASS
define sim_run
name=$$(echo "$(2)" | sed 's/^+//; s/ +/,/g'); \
log=$(dir $(1))run.$$name.log; \
$(1) $(2) +period_ns=$(SIM_PERIOD) > $$log 2>&1; code=$$?; \
verdict=$$(grep -v -e '^FIGURE ' -e '^- ' -e '^ *$$' $$log | tail -n 1); \
if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
  echo "PASS $$name  $$(grep '^FIGURE ' $$log | tr '\n' ' ')"; \
else \
  echo "FAIL $$name  ($$log)"; grep -m 5 -e '^ERROR' -e '%Error' -e 'BENCH FAIL' $$log; failed=1; \
fi
endef

$(SIM_BUILD)/rtl/Vvsync_tb: $(sim_sources) tb/sim.mk
	mkdir -p $(SIM_BUILD)/rtl
	verilator $(SIM_VERILATOR_FLAGS) --Mdir $(SIM_BUILD)/rtl/obj -o ../Vvsync_tb $(sim_sources) > $(SIM_BUILD)/rtl/build.log 2>&1 \
	  || { tail -n 20 $(SIM_BUILD)/rtl/build.log; exit 1; }

$(SIM_BUILD)/tx%/Vvsync_tb: $(sim_sources) tb/sim.mk
	mkdir -p $(SIM_BUILD)/tx$*
	verilator $(SIM_VERILATOR_FLAGS) -GNUM_TX=$* -DBENCH_SETS_NUM_TX --Mdir $(SIM_BUILD)/tx$*/obj -o ../Vvsync_tb \
	  $(sim_sources) > $(SIM_BUILD)/tx$*/build.log 2>&1 || { tail -n 20 $(SIM_BUILD)/tx$*/build.log; exit 1; }

.PHONY: sim sim-gap

sim: $(SIM_BUILD)/rtl/Vvsync_tb
	@failed=0; \
	python3 -c "import json; [print(run) for run in json.load(open('$(SIM_DESIGN)'))['bench']['plusargs']]" > $(SIM_BUILD)/rtl/runs.txt; \
	while read -r args; do \
	  $(call sim_run,$<,$$args); \
	done < $(SIM_BUILD)/rtl/runs.txt; \
	exit $$failed

# the transmitter count at both ends of its range, outside the sign-off bench
sim-gap: $(SIM_BUILD)/tx2/Vvsync_tb $(SIM_BUILD)/tx6/Vvsync_tb
	@failed=0; \
	$(call sim_run,$(SIM_BUILD)/tx2/Vvsync_tb,+test=workload_tx2); \
	$(call sim_run,$(SIM_BUILD)/tx6/Vvsync_tb,+test=workload_tx6); \
	exit $$failed

# vectors from a spoiled model, in which a write-one-to-clear that meets a new event of its bit clears it (clear),
# a flush that starts at once starts a cycle late (flush), a dropped symbol clears the run counts (drop), a run
# count wraps past 15 (wrap) and a register holds a write only from H + 5 (late). Each run must fail, and only on the
# checks named for its spoils. A flush that the script no longer names at its cycle is taken for the pass of the
# symbol beside it, hence the latency error. The lock and lock_modes runs enable only the LOCK event, so their irq
# follows that bit.
SIM_SPOILED = $(SIM_BUILD)/spoiled
SIM_BAD_RUNS = "align:clear flush:irq 1, expected 0|read of 008" \
               "modes:clear flush:no output pass starts at cycle|leaves 12 cycles after incoming beat 0" \
               "lock:wrap:LOCKED bits|LOCK event bit|irq [01], expected [01]" \
               "lock_modes:drop:LOCKED bits|LOCK event bit|irq [01], expected [01]" \
               "lock_events:clear:LOCK event bit" \
               "last_beat_writes:late:read of (10c|110|020)|mismatch on out.hex|further errors"

.PHONY: sim-bad
sim-bad: $(SIM_BUILD)/rtl/Vvsync_tb
	@failed=0; \
	for expected in $(SIM_BAD_RUNS); do \
	  run=$${expected%%:*}; rest=$${expected#*:}; spoils=$${rest%%:*}; pattern=$${rest#*:}; \
	  folder=$(SIM_SPOILED)/$$run; log=$$folder/run.$$run.log; mkdir -p $$folder; \
	  python3 model/gen_vectors.py --num-tx $(NUM_TX) --seed $(VECTOR_SEED) --out $$folder --run $$run \
	    --spoil $$spoils > $$folder/generate.log || { echo "sim-bad: no spoiled $$run vectors"; failed=1; continue; }; \
	  $< +test=$$run +cases=$$folder +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log || ! grep -q '^BENCH FAIL' $$log; then \
	    echo "sim-bad: the spoiled $$run run did not fail ($$log)"; failed=1; \
	  elif ! grep '^ERROR' $$log | grep -q -E "$$pattern" || grep '^ERROR' $$log | grep -q -v -E "$$pattern"; then \
	    echo "sim-bad: the spoiled $$run run failed for another reason ($$log)"; grep -m 5 '^ERROR' $$log; failed=1; \
	  else \
	    grep '^ERROR' $$log; echo "sim-bad: the spoiled $$run run ($$spoils) was rejected, as it must be"; \
	  fi; \
	done; \
	exit $$failed
