PROPERTY_DIR ?= build/properties
PROPERTY_TIMEOUT ?= 900

.PHONY: properties properties-bad sim-lock-resets-bad sim-lock-cfg-resets sim-lock-cfg-resets-bad

# properties of the RTL; an unproved, undecided or timed-out proof fails the target
properties:
	python3 formal/prove_properties.py formal/properties.txt --design design.json --out $(PROPERTY_DIR) \
	  --timeout $(PROPERTY_TIMEOUT)

# spoiled copies: every proof must reject its copy with a counterexample, not a crash or a time-out
properties-bad:
	python3 formal/prove_properties.py formal/properties.txt --design design.json --out $(PROPERTY_DIR)/bad \
	  --expect fails --timeout $(PROPERTY_TIMEOUT)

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

# requests and held writes that meet a reset, outside the sign-off bench
RESET_RUNS = held_requests crossing_resets lock_event_resets gain_resets gain_cfg_resets

.PHONY: sim-reset-requests sim-reset-requests-bad

sim-reset-requests: $(SIM_BUILD)/rtl/Vvsync_tb
	@failed=0; \
	for run in $(RESET_RUNS); do \
	  $(call sim_run,$<,+test=$$run); \
	done; \
	exit $$failed

# passes that start while the pre-read of a late map still issues reads, outside the sign-off bench
.PHONY: sim-preread

sim-preread: $(SIM_BUILD)/rtl/Vvsync_tb
	@failed=0; \
	$(call sim_run,$<,+test=preread); \
	exit $$failed

# rules met at their edges, outside the sign-off bench: gain and lock writes taken in the cycle of a symbol's last
# beat, an activation in the transmitter's own slot (at NUM_TX of 2 and 6), a write-one-to-clear that acts at the
# edge at which a new event sets its bit, maps committed while a long symbol is dropped for a late map, and gain and
# lock writes on either side of the last one in force at a last beat
REPAIR_RUNS = held_boundary slot_activation event_crossing long_drop_maps last_beat_writes

.PHONY: sim-repair-runs

sim-repair-runs: $(SIM_BUILD)/rtl/Vvsync_tb $(SIM_BUILD)/tx6/Vvsync_tb
	@failed=0; \
	for run in $(REPAIR_RUNS); do \
	  $(call sim_run,$<,+test=$$run); \
	done; \
	$(call sim_run,$(SIM_BUILD)/tx6/Vvsync_tb,+test=slot_activation_tx6); \
	exit $$failed

# spoiled copies of one RTL file each. Sed expressions that hold a comma are passed by variable name.
SPOILED_RTL_DIR = $(SIM_BUILD)/spoiled_rtl
SPOIL_COPY_ACKNOWLEDGED = s/end else if (act \&\& (held_live || !held)) begin/end else if (act) begin/
SPOIL_RESET_UNWAITED = s/end else if (!port_open \&\& idle) begin/end else if (!port_open) begin/
SPOIL_REQUEST_KEPT = 0,/      request <= 1.b0;/s//      request <= request;/

define spoiled_bench
$(SPOILED_RTL_DIR)/$(1)/$(2): rtl/$(2) scripts/properties.mk
	mkdir -p $$(dir $$@)
	sed '$$($(3))' $$< > $$@
	@! cmp -s $$< $$@ || { echo "$(1): $(2) was not spoiled"; rm -f $$@; exit 1; }

$(SPOILED_RTL_DIR)/$(1)/Vvsync_tb: $(SPOILED_RTL_DIR)/$(1)/$(2) $$(sim_sources)
	verilator $$(SIM_VERILATOR_FLAGS) --Mdir $$(dir $$@)obj -o ../Vvsync_tb $$(SIM_MODELS) \
	  $$(patsubst rtl/$(2),$$<,$$(SIM_RTL)) $$(SIM_BENCH) > $$(dir $$@)build.log 2>&1 \
	  || { tail -n 20 $$(dir $$@)build.log; exit 1; }
endef

$(eval $(call spoiled_bench,copy_acknowledged,csr.sv,SPOIL_COPY_ACKNOWLEDGED))
$(eval $(call spoiled_bench,reset_unwaited,axil_slave.sv,SPOIL_RESET_UNWAITED))
$(eval $(call spoiled_bench,request_kept,axil_slave.sv,SPOIL_REQUEST_KEPT))

# each rule of the repair runs undone alone, as in release 2.0
SPOIL_LAST_BEAT_FREE = s/(tracker_busy | received_last)/tracker_busy/
SPOIL_SLOT_WRITES_KEPT = s/ \& ~slot_cancelled;/;/
SPOIL_FRESH_CLEARED = s/ \& ~event_fresh))/))/
SPOIL_DISCARD_KEPT = s/if (discard_open \&\& map_holding) begin/if (discard_open \&\& !discard_open) begin/

$(eval $(call spoiled_bench,last_beat_free,csr.sv,SPOIL_LAST_BEAT_FREE))
$(eval $(call spoiled_bench,slot_writes_kept,tracker.sv,SPOIL_SLOT_WRITES_KEPT))
$(eval $(call spoiled_bench,fresh_cleared,csr.sv,SPOIL_FRESH_CLEARED))
$(eval $(call spoiled_bench,discard_kept,symbol_seq.sv,SPOIL_DISCARD_KEPT))

# one run on a spoiled bench must fail, with at least one error of the kind that the spoil causes
define spoiled_run
log=$(dir $(1))run.$(2).log; \
$(1) +test=$(2) +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
if grep -q '^BENCH PASS' $$log || ! grep -q '^BENCH FAIL' $$log; then \
  echo "$@: $(2) passed on $(1) ($$log)"; failed=1; \
elif ! grep '^ERROR' $$log | grep -q -E '$(3)'; then \
  grep -m 5 '^ERROR' $$log; echo "$@: $(2) failed on $(1) for another reason ($$log)"; failed=1; \
else \
  grep -m 2 '^ERROR' $$log; grep '^BENCH' $$log; echo "$@: $(2) rejected $(1), as it must"; \
fi
endef

# a register file that acknowledges the copy of a held write, so a request made after a configuration reset takes
# the copy's response; a slave that asserts the clk domain's reset without waiting for the register file's
# response; a slave whose request line survives a configuration reset; and the two register files of the lock runs,
# against held gain writes
sim-reset-requests-bad: $(SPOILED_RTL_DIR)/copy_acknowledged/Vvsync_tb $(SPOILED_RTL_DIR)/reset_unwaited/Vvsync_tb \
                        $(SPOILED_RTL_DIR)/request_kept/Vvsync_tb $(SPOILED_CSR_DIR)/Vvsync_tb \
                        $(DETACHED_CSR_DIR)/Vvsync_tb
	@failed=0; \
	$(call spoiled_run,$(SPOILED_RTL_DIR)/copy_acknowledged/Vvsync_tb,held_requests,bresp 0. expected 2|read of (01[8c]|1[0-9a-f][48])); \
	$(call spoiled_run,$(SPOILED_RTL_DIR)/reset_unwaited/Vvsync_tb,crossing_resets,read of (000|1[0-9a-f]4)); \
	$(call spoiled_run,$(SPOILED_RTL_DIR)/reset_unwaited/Vvsync_tb,lock_event_resets,LOCK event bit 0. expected 1); \
	$(call spoiled_run,$(SPOILED_RTL_DIR)/request_kept/Vvsync_tb,held_requests,RVALID with no read outstanding); \
	$(call spoiled_run,$(SPOILED_CSR_DIR)/Vvsync_tb,gain_resets,during the core reset); \
	$(call spoiled_run,$(DETACHED_CSR_DIR)/Vvsync_tb,gain_cfg_resets,read of 1[0-9a-f][48]); \
	exit $$failed

# each repair run must fail on the RTL with its own rule undone
.PHONY: sim-repair-runs-bad

sim-repair-runs-bad: $(SPOILED_RTL_DIR)/last_beat_free/Vvsync_tb $(SPOILED_RTL_DIR)/slot_writes_kept/Vvsync_tb \
                     $(SPOILED_RTL_DIR)/fresh_cleared/Vvsync_tb $(SPOILED_RTL_DIR)/discard_kept/Vvsync_tb
	@failed=0; \
	$(call spoiled_run,$(SPOILED_RTL_DIR)/last_beat_free/Vvsync_tb,held_boundary,read of (10c|110|020)); \
	$(call spoiled_run,$(SPOILED_RTL_DIR)/slot_writes_kept/Vvsync_tb,slot_activation,read of 1[23][0-9a-f]); \
	$(call spoiled_run,$(SPOILED_RTL_DIR)/fresh_cleared/Vvsync_tb,event_crossing,irq 0. expected 1|read of 008); \
	$(call spoiled_run,$(SPOILED_RTL_DIR)/discard_kept/Vvsync_tb,long_drop_maps,mismatch on out.hex|read of 010); \
	exit $$failed
