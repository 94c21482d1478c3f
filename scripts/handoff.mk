HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast
HANDOFF_RUNS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_THREADS := 4
HANDOFF_CHECK_DIR ?= build/handoff_check
HANDOFF_BAD_DIR = $(HANDOFF_CHECK_DIR)/bad

.PHONY: handoff-sdc check-handoff-sdc check-handoff-sdc-bad

# one self-contained SDC for each mode and corner, from FINAL_DIR as it stands
handoff-sdc:
	@test -s $(FINAL_DIR)/vsync.odb || { echo "handoff-sdc: no $(FINAL_DIR)/vsync.odb"; exit 1; }
	@mkdir -p $(VIEW_DIR)
	@for run in $(HANDOFF_RUNS); do \
	  start=$$(date +%s); \
	  rm -f $(VIEW_DIR)/vsync_$$run.sdc; \
	  HANDOFF_MODE=$${run%_*} HANDOFF_CORNER=$${run#*_} VIEW_DIR=$(VIEW_DIR) FINAL_DIR=$(FINAL_DIR) \
	    openroad -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc.tcl > $(VIEW_DIR)/handoff_$$run.log 2>&1 \
	    || { tail -20 $(VIEW_DIR)/handoff_$$run.log; exit 1; }; \
	  test -s $(VIEW_DIR)/vsync_$$run.sdc || { echo "handoff-sdc: no SDC for $$run"; exit 1; }; \
	  grep '^handoff_sdc:' $(VIEW_DIR)/handoff_$$run.log; \
	  echo "handoff-sdc: $$run: $$(( $$(date +%s) - start )) s"; \
	done

# handoff_session ROLE, DIR, SDC: figures of the mode and corner in the shell
# variable run (func_slow), the reference in openroad from the project's
# constraints, the hand-off in sta
handoff_session = CHECK_HANDOFF_ROLE=$(1) CHECK_HANDOFF_MODE=$${run%_*} CHECK_HANDOFF_CORNER=$${run\#*_} \
  CHECK_HANDOFF_FIGURES=$(2)/$$run.$(1) CHECK_HANDOFF_SDC=$(3) FINAL_DIR=$(FINAL_DIR) \
  $(if $(filter reference,$(1)),openroad -no_init -threads 1 -exit,sta -no_init -no_splash -exit) \
  scripts/check_handoff_sdc.tcl > $(2)/$$run.$(1).log 2>&1

handoff_compare = CHECK_HANDOFF_ROLE=compare CHECK_HANDOFF_RUNS="$(2)" \
  CHECK_HANDOFF_REFERENCE_DIR=$(1) CHECK_HANDOFF_DIR=$(3) sta -no_init -no_splash -exit scripts/check_handoff_sdc.tcl

# The sessions of every mode and corner run at once, six here, each with one
# corner as sign-off loads them.
# A session that fails leaves no figures, which the comparison reports.
check-handoff-sdc:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@start=$$(date +%s); \
	for run in $(HANDOFF_RUNS); do \
	  $(call handoff_session,reference,$(HANDOFF_CHECK_DIR),) & \
	done; wait; \
	for run in $(HANDOFF_RUNS); do \
	  $(call handoff_session,handoff,$(HANDOFF_CHECK_DIR),$(VIEW_DIR)/vsync_$$run.sdc) & \
	done; wait; \
	echo "check-handoff-sdc: sessions $$(( $$(date +%s) - start )) s"; \
	$(call handoff_compare,$(HANDOFF_CHECK_DIR),$(HANDOFF_RUNS),$(HANDOFF_CHECK_DIR)) | tee $(HANDOFF_CHECK_DIR)/compare.log; \
	exit $${PIPESTATUS[0]}

# Spoiled copies of the functional SDC, checked at the slow corner against
# the reference figures of check-handoff-sdc: the FFT inputs 0.5 ns later,
# irq without its port delays, and a copy that sources the sign-off file.
# Each must fail for that reason only.
check-handoff-sdc-bad:
	@test -s $(HANDOFF_CHECK_DIR)/func_slow.reference || { echo "check-handoff-sdc-bad: run check-handoff-sdc first"; exit 1; }
	@mkdir -p $(HANDOFF_BAD_DIR)/late $(HANDOFF_BAD_DIR)/dropped $(HANDOFF_BAD_DIR)/sourced
	sed -e '/-max .*\[get_ports {s_axis_fft_/s/^set_input_delay 3\.0000 /set_input_delay 3.5000 /' \
	  $(VIEW_DIR)/vsync_func_slow.sdc > $(HANDOFF_BAD_DIR)/late/vsync_func_slow.sdc
	sed -e '/_delay .*\[get_ports {irq}\]$$/d' $(VIEW_DIR)/vsync_func_slow.sdc > $(HANDOFF_BAD_DIR)/dropped/vsync_func_slow.sdc
	sed -e '2a source /opt/signoff/sdc.tcl' $(VIEW_DIR)/vsync_func_slow.sdc > $(HANDOFF_BAD_DIR)/sourced/vsync_func_slow.sdc
	@for spoil in late dropped sourced; do \
	  cmp -s $(VIEW_DIR)/vsync_func_slow.sdc $(HANDOFF_BAD_DIR)/$$spoil/vsync_func_slow.sdc \
	    && { echo "check-handoff-sdc-bad: the $$spoil copy is not spoiled"; exit 1; }; \
	done; \
	run=func_slow; \
	$(call handoff_session,handoff,$(HANDOFF_BAD_DIR)/late,$(HANDOFF_BAD_DIR)/late/vsync_func_slow.sdc) & \
	$(call handoff_session,handoff,$(HANDOFF_BAD_DIR)/dropped,$(HANDOFF_BAD_DIR)/dropped/vsync_func_slow.sdc) & \
	wait; \
	if $(call handoff_session,handoff,$(HANDOFF_BAD_DIR)/sourced,$(HANDOFF_BAD_DIR)/sourced/vsync_func_slow.sdc); then \
	  echo "check-handoff-sdc-bad: the sourced copy was read"; exit 1; fi; \
	grep "vsync_func_slow.sdc: line 3: command source is not in the portable set" $(HANDOFF_BAD_DIR)/sourced/$$run.handoff.log \
	  || { tail -5 $(HANDOFF_BAD_DIR)/sourced/$$run.handoff.log; echo "check-handoff-sdc-bad: the sourced copy failed for another reason"; exit 1; }; \
	expect_fail() { \
	  spoil=$$1; reason="$$2"; log=$(HANDOFF_BAD_DIR)/$$spoil/compare.log; \
	  if $(call handoff_compare,$(HANDOFF_CHECK_DIR),func_slow,$(HANDOFF_BAD_DIR)/$$spoil) > $$log 2>&1; then \
	    echo "check-handoff-sdc-bad: the $$spoil copy passed"; exit 1; fi; \
	  grep -q -e "$$reason" $$log || { tail -5 $$log; echo "check-handoff-sdc-bad: the $$spoil copy failed for another reason"; exit 1; }; \
	  ! grep -e DIFFERENT -e "no figures" -e unparsed -e missing $$log | grep -v -e "$$reason" \
	    || { echo "check-handoff-sdc-bad: the $$spoil copy failed elsewhere too"; exit 1; }; \
	  grep -e "$$reason" $$log | head -3; \
	  grep "FAIL [0-9]* differences" $$log; \
	}; \
	expect_fail late "func slow \(fft_inputs\|port s_axis_fft_[^:]*\) setup: .*difference -\(49[7-9]\|50[0-2]\)\.[0-9]* ps DIFFERENT" && \
	expect_fail dropped "func slow \(axil_outputs \(setup\|hold\)_ports: reference 39/42, hand-off 38/42\|port irq \(setup\|hold\): reference [0-9.]*, hand-off none\) DIFFERENT"
	@echo "check-handoff-sdc-bad: every spoiled copy was rejected, as it must be"
