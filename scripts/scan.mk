SCAN_STAGE := 4_scan
SCAN_ODB := $(FLOW_DIR)/$(SCAN_STAGE).odb
SCAN_NETLIST ?= $(FLOW_DIR)/$(SCAN_STAGE).v
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
SCAN_DIR ?= $(FLOW_DIR)/scan
SCAN_JOBS ?= 3
export SCAN_JOBS

# the flow's own netlist is brought up to date first, any other is taken as it is
SCAN_PLACED := $(if $(filter $(FLOW_DIR)/$(SCAN_STAGE).v,$(SCAN_NETLIST)),$(SCAN_ODB))

.PHONY: scan-shift scan-shift-bad scan-shift-capture-bad check-scan-bad

scan-shift: $(SCAN_PLACED)
	tclsh scripts/scan_shift.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/shift

# a missing netlist, and a copy with two scan inputs swapped and the lockup
# latches bypassed, must both fail, the two swapped chains always and the
# chain with the lockup latches only while one clock is late
scan-shift-bad: $(SCAN_PLACED) scan-shift-capture-bad
	@mkdir -p $(SCAN_DIR)/bad
	@tclsh scripts/scan_shift.tcl $(SCAN_DIR)/bad/none.v $(SCAN_CHAINS) $(SCAN_DIR)/bad > $(SCAN_DIR)/bad/missing.log 2>&1; \
	status=$$?; cat $(SCAN_DIR)/bad/missing.log; \
	if [ $$status -ne 0 ] && grep -q 'scan_shift: FAIL, no netlist' $(SCAN_DIR)/bad/missing.log; then \
	  echo "scan-shift-bad: the missing netlist fails as it should"; \
	else \
	  echo "scan-shift-bad: the missing netlist was not caught"; exit 1; \
	fi
	tclsh tests/cases/scan_break.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/bad/broken.v | tee $(SCAN_DIR)/bad/break.log
	@set -- $$(sed -n 's/^scan_break: chains \([0-9]*\) and \([0-9]*\) swapped, lockup latches in chain \([0-9]*\)$$/\1 \2 \3/p' $(SCAN_DIR)/bad/break.log); \
	a=$$1; b=$$2; c=$$3; \
	if [ -z "$$c" ]; then echo "scan-shift-bad: no chain numbers from scan_break"; exit 1; fi; \
	tclsh scripts/scan_shift.tcl $(SCAN_DIR)/bad/broken.v $(SCAN_CHAINS) $(SCAN_DIR)/bad > $(SCAN_DIR)/bad/broken.log 2>&1; \
	status=$$?; log=$(SCAN_DIR)/bad/broken.log; grep -E 'bits wrong|mismatches|FAIL' $$log; \
	if [ $$status -ne 0 ] && grep -q "^scan_shift: clocks aligned, chain $$a," $$log && grep -q "^scan_shift: clocks aligned, chain $$b," $$log \
	  && grep -q "^scan_shift: clk late, chain $$c," $$log && grep -q "^scan_shift: reg_clk late, chain $$c," $$log \
	  && ! grep -q "^scan_shift: clocks aligned, chain $$c," $$log; then \
	  echo "scan-shift-bad: the broken chains fail as they should"; \
	else \
	  echo "scan-shift-bad: the broken chains were not caught as expected"; exit 1; \
	fi

# a copy in which one synchronizer first stage takes its scan bit through D
# must fail on that chain alone, in all three clock alignments, because the
# simulation makes every D pin unknown
scan-shift-capture-bad: $(SCAN_PLACED)
	@mkdir -p $(SCAN_DIR)/bad
	tclsh tests/cases/scan_capture.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/bad/capture.v | tee $(SCAN_DIR)/bad/capture.log
	@chain=$$(sed -n 's/^scan_capture: .* in chain \([0-9]*\) takes its scan bit through D$$/\1/p' $(SCAN_DIR)/bad/capture.log); \
	if [ -z "$$chain" ]; then echo "scan-shift-capture-bad: no chain number from scan_capture"; exit 1; fi; \
	tclsh scripts/scan_shift.tcl $(SCAN_DIR)/bad/capture.v $(SCAN_CHAINS) $(SCAN_DIR)/bad/capture > $(SCAN_DIR)/bad/capture_shift.log 2>&1; \
	status=$$?; log=$(SCAN_DIR)/bad/capture_shift.log; grep -E 'bits wrong|mismatches|FAIL' $$log; \
	if [ $$status -ne 0 ] && grep -q "^scan_shift: clocks aligned, chain $$chain," $$log \
	  && grep -q "^scan_shift: clk late, chain $$chain," $$log && grep -q "^scan_shift: reg_clk late, chain $$chain," $$log \
	  && ! grep 'bits wrong$$' $$log | grep -vq ", chain $$chain,"; then \
	  echo "scan-shift-capture-bad: the first stage that captures D fails as it should"; \
	else \
	  echo "scan-shift-capture-bad: the first stage that captures D was not caught as expected"; exit 1; \
	fi

# the chain part of the floorplan check on a copy with a cut chain and no lockup latch
check-scan-bad: $(SCAN_ODB)
	@mkdir -p $(SCAN_DIR)
	SCAN_ODB=$(SCAN_ODB) SCAN_BAD_ODB=$(SCAN_DIR)/check_scan_bad.odb $(OPENROAD) tests/cases/scan_cut.tcl > $(SCAN_DIR)/scan_cut.log 2>&1 \
	  || { tail -n 20 $(SCAN_DIR)/scan_cut.log; exit 1; }
	@CHECK_ODB=$(SCAN_DIR)/check_scan_bad.odb $(OPENROAD) scripts/check_floorplan.tcl > $(SCAN_DIR)/check_scan_bad.log 2>&1; \
	status=$$?; log=$(SCAN_DIR)/check_scan_bad.log; grep -E '^(FAIL|NOTE) scan' $$log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL scan: chain [0-9]* splits or stops' $$log \
	  && grep -q '^FAIL scan: chain [0-9]* crosses from' $$log; then \
	  echo "check-scan-bad: the cut chain and the missing lockup latch fail as they should"; \
	else \
	  echo "check-scan-bad: the cut chain or the missing lockup latch was not caught"; exit 1; \
	fi
