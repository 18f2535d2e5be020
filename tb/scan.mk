# SCAN SHIFT
PYTHON ?= python3
BUILD ?= build
SCAN_DB ?= $(BUILD)/flow/place.odb
SCAN_SIMULATOR ?= verilator
SCAN_DIR = $(BUILD)/scan
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --db $(SCAN_DB) --simulator $(SCAN_SIMULATOR)

.PHONY: scan-shift scan-shift-fault

scan-shift:
	$(SCAN_SHIFT) --out $(SCAN_DIR)/shift

# The damaged copy must fail on both chains: the trace on chain 3, the shift on chain 5
scan-shift-fault:
	rm -rf $(SCAN_DIR)/fault
	mkdir -p $(SCAN_DIR)/fault
	if $(SCAN_SHIFT) --out $(SCAN_DIR)/fault --edit tests/cases/scan_chain_faults.tcl > $(SCAN_DIR)/fault/run.log 2>&1; then \
	  cat $(SCAN_DIR)/fault/run.log; echo "scan shift passed on a damaged netlist"; exit 1; fi
	grep "SCAN FAIL: chain 3 is broken" $(SCAN_DIR)/fault/run.log
	grep "SCAN FAIL: scan_out\[5\] differs" $(SCAN_DIR)/fault/run.log
	test $$(grep -c "^SCAN chain [0124678]:" $(SCAN_DIR)/fault/run.log) -eq 7
