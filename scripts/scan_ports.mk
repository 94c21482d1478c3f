SCAN_PORTS_DIR ?= build/scan_ports
SCAN_PORTS_BAD_DIR = $(SCAN_PORTS_DIR)/bad
scan_ports = SCAN_PORTS_CORNER=$(1) FINAL_DIR=$(FINAL_DIR) SCAN_PORTS_DIR=$(2) $(3) \
  openroad -no_init -threads 4 -exit scripts/scan_ports.tcl

.PHONY: scan-port-timing scan-port-timing-bad

# one corner per session, then the two tables merged chain by chain
scan-port-timing:
	@mkdir -p $(SCAN_PORTS_DIR)
	@failed=""; \
	for corner in slow fast; do \
	  rm -f $(SCAN_PORTS_DIR)/scan_ports_$$corner.rst; \
	  $(call scan_ports,$$corner,$(SCAN_PORTS_DIR)) > $(SCAN_PORTS_DIR)/$$corner.log 2>&1 || failed="$$failed $$corner"; \
	  grep '^scan_ports:' $(SCAN_PORTS_DIR)/$$corner.log || tail -5 $(SCAN_PORTS_DIR)/$$corner.log; \
	done; \
	if [ -n "$$failed" ]; then echo "scan-port-timing: failed at$$failed"; exit 1; fi
	@slow=$(SCAN_PORTS_DIR)/scan_ports_slow.rst; fast=$(SCAN_PORTS_DIR)/scan_ports_fast.rst; \
	for table in $$slow $$fast; do \
	  test "$$(grep -c '^[0-7] ' $$table)" -eq 8 || { echo "scan-port-timing: $$table has not 8 chains"; exit 1; }; \
	done; \
	{ head -1 $$slow; echo; sed -n 3,5p $$slow; \
	  paste -d '\n' <(grep '^[0-7] ' $$slow) <(grep '^[0-7] ' $$fast); \
	  sed -n 3p $$slow; } > $(SCAN_PORTS_DIR)/scan_ports.rst
	@cat $(SCAN_PORTS_DIR)/scan_ports.rst

# a netlist with scan_in[3] cut from its chain and constraints without the
# output delay of scan_out[7] must fail at those two ports and nowhere else
scan-port-timing-bad:
	@mkdir -p $(SCAN_PORTS_BAD_DIR)/constraints
	@sed -e 's/\.A(scan_in\[3\])/.A()/' $(FINAL_DIR)/vsync.v > $(SCAN_PORTS_BAD_DIR)/vsync.v
	@test "$$(diff $(FINAL_DIR)/vsync.v $(SCAN_PORTS_BAD_DIR)/vsync.v | grep -c '^>')" -eq 1 \
	  || { echo "scan-port-timing-bad: scan_in[3] not cut at exactly one pin"; exit 1; }
	@sed -e 's|constraints/common.sdc|$(SCAN_PORTS_BAD_DIR)/constraints/common.sdc|' constraints/shift.sdc \
	  > $(SCAN_PORTS_BAD_DIR)/constraints/shift.sdc
	@grep -v 'scan_out\[7\]' constraints/common.sdc > $(SCAN_PORTS_BAD_DIR)/constraints/common.sdc
	@test "$$(diff constraints/common.sdc $(SCAN_PORTS_BAD_DIR)/constraints/common.sdc | grep -c '^<')" -eq 2 \
	  || { echo "scan-port-timing-bad: not exactly the two output delays of scan_out[7] dropped"; exit 1; }
	@log=$(SCAN_PORTS_BAD_DIR)/slow.log; \
	if $(call scan_ports,slow,$(SCAN_PORTS_BAD_DIR),SCAN_PORTS_NETLIST=$(SCAN_PORTS_BAD_DIR)/vsync.v \
	  SCAN_PORTS_SDC=$(SCAN_PORTS_BAD_DIR)/constraints/shift.sdc) > $$log 2>&1; then \
	  echo "scan-port-timing-bad: $$log passed a cut chain and a dropped output delay"; exit 1; \
	fi; \
	grep 'MISS\|FAIL' $$log; \
	grep -q 'MISS scan_in\[3\]: no max path' $$log && grep -q 'MISS scan_out\[7\]: max path to scan_out\[7\] is unconstrained' $$log \
	  || { tail -5 $$log; echo "scan-port-timing-bad: $$log failed for another reason"; exit 1; }; \
	if grep MISS $$log | grep -v 'scan_in\[3\]\|scan_out\[7\]\|chain 3: no scan_in\|chain 7: no scan_out'; then \
	  echo "scan-port-timing-bad: $$log failed at other chains too"; exit 1; \
	fi
	@echo "scan-port-timing-bad: the cut chain and the dropped output delay were rejected, as they must be"
