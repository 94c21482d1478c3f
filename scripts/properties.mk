PROPERTY_DIR ?= build/properties
PROPERTY_TIMEOUT ?= 900

.PHONY: properties properties-bad properties-open sim-lock-resets-bad sim-lock-cfg-resets sim-lock-cfg-resets-bad

# properties of the RTL; an unproved, undecided or timed-out proof fails the target
properties:
	python3 formal/prove_properties.py formal/properties.txt --design design.json --out $(PROPERTY_DIR) \
	  --timeout $(PROPERTY_TIMEOUT)

# spoiled copies: every proof must reject its copy with a counterexample, not a crash or a time-out
properties-bad:
	python3 formal/prove_properties.py formal/properties.txt --design design.json --out $(PROPERTY_DIR)/bad \
	  --expect fails --timeout $(PROPERTY_TIMEOUT)

# properties that the RTL does not meet yet, outside CI
properties-open:
	python3 formal/prove_properties.py formal/properties_open.txt --design design.json --out $(PROPERTY_DIR)/open \
	  --timeout $(PROPERTY_TIMEOUT)

# the lock_resets run on a register file whose held writes are not released by the closing port, so the core
# reset waits for the update or never asserts; the run must fail on the reset windows or the reads after them
SPOILED_CSR_DIR = $(SIM_BUILD)/spoiled_csr
spoiled_csr_rtl = $(patsubst rtl/csr.sv,$(SPOILED_CSR_DIR)/csr.sv,$(SIM_RTL))

$(SPOILED_CSR_DIR)/csr.sv: rtl/csr.sv
	mkdir -p $(dir $@)
	sed 's/ & tracker_busy & ~port_closed;/ \& tracker_busy;/' $< > $@
	@! cmp -s $< $@ || { echo "sim-lock-resets-bad: csr.sv was not spoiled"; rm -f $@; exit 1; }

$(SPOILED_CSR_DIR)/Vvsync_tb: $(SPOILED_CSR_DIR)/csr.sv $(sim_sources)
	verilator $(SIM_VERILATOR_FLAGS) --Mdir $(SPOILED_CSR_DIR)/obj -o ../Vvsync_tb \
	  $(SIM_MODELS) $(spoiled_csr_rtl) $(SIM_BENCH) > $(SPOILED_CSR_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(SPOILED_CSR_DIR)/build.log; exit 1; }

sim-lock-resets-bad: $(SPOILED_CSR_DIR)/Vvsync_tb
	@log=$(SPOILED_CSR_DIR)/run.lock_resets.log; \
	$< +test=lock_resets +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	if grep -q '^BENCH PASS' $$log || ! grep -q '^BENCH FAIL' $$log; then \
	  echo "sim-lock-resets-bad: the run passed on the spoiled register file ($$log)"; exit 1; \
	fi; \
	if ! grep '^ERROR' $$log | grep -q -E 'during the core reset|read of 01[8c]|read of 004'; then \
	  grep -m 5 '^ERROR' $$log; echo "sim-lock-resets-bad: failed for another reason ($$log)"; exit 1; \
	fi; \
	grep -m 3 '^ERROR' $$log; grep '^BENCH' $$log; \
	echo "sim-lock-resets-bad: the spoiled register file was rejected, as it must be"

# held lock writes against a configuration reset alone, outside the sign-off bench
sim-lock-cfg-resets: $(SIM_BUILD)/rtl/Vvsync_tb
	@failed=0; \
	$(call sim_run,$<,+test=lock_cfg_resets); \
	exit $$failed

# the lock_cfg_resets run on a register file that discards its copy of a held write at a configuration reset, so
# the write is lost as in release 1.2; the reads after the update must fail
DETACHED_CSR_DIR = $(SIM_BUILD)/detached_csr
detached_csr_rtl = $(patsubst rtl/csr.sv,$(DETACHED_CSR_DIR)/csr.sv,$(SIM_RTL))

$(DETACHED_CSR_DIR)/csr.sv: rtl/csr.sv scripts/properties.mk
	mkdir -p $(dir $@)
	sed 's/held <= held & stall;/held <= held \& stall \& cfg_reset_n;/' $< > $@
	@! cmp -s $< $@ || { echo "sim-lock-cfg-resets-bad: csr.sv was not spoiled"; rm -f $@; exit 1; }

$(DETACHED_CSR_DIR)/Vvsync_tb: $(DETACHED_CSR_DIR)/csr.sv $(sim_sources)
	verilator $(SIM_VERILATOR_FLAGS) --Mdir $(DETACHED_CSR_DIR)/obj -o ../Vvsync_tb \
	  $(SIM_MODELS) $(detached_csr_rtl) $(SIM_BENCH) > $(DETACHED_CSR_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(DETACHED_CSR_DIR)/build.log; exit 1; }

sim-lock-cfg-resets-bad: $(DETACHED_CSR_DIR)/Vvsync_tb
	@log=$(DETACHED_CSR_DIR)/run.lock_cfg_resets.log; \
	$< +test=lock_cfg_resets +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	if grep -q '^BENCH PASS' $$log || ! grep -q '^BENCH FAIL' $$log; then \
	  echo "sim-lock-cfg-resets-bad: the run passed on the spoiled register file ($$log)"; exit 1; \
	fi; \
	if grep '^ERROR' $$log | grep -v 'further errors' | grep -q -v -E 'read of 01[8c]'; then \
	  grep -m 5 '^ERROR' $$log; echo "sim-lock-cfg-resets-bad: failed for another reason ($$log)"; exit 1; \
	fi; \
	grep -m 3 '^ERROR' $$log; grep '^BENCH' $$log; \
	echo "sim-lock-cfg-resets-bad: the spoiled register file was rejected, as it must be"
