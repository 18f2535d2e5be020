# abf block: model, testbench, flow and sign-off

PYTHON ?= python3
THREADS ?= 8
BUILD := build

.PHONY: all test ci signoff clean check-antenna-report-fault check-outline-fault

all: place

-include model/model.mk
-include tb/tb.mk
-include tb/equiv.mk
-include flow/flow.mk
-include tb/scan.mk
-include flow/handoff.mk
-include eco/eco.mk
-include flow/late.mk

test:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*

# OWN CHECKS ON BAD INPUTS

# The reset X-check must fail once phase_lock loses its reset
xcheck-reset-fault:
	rm -rf $(BUILD)/xcheck_fault
	mkdir -p $(BUILD)/xcheck_fault
	cp -r rtl $(BUILD)/xcheck_fault/rtl
	patch -d $(BUILD)/xcheck_fault -p1 < tests/faults/xcheck_lost_reset.patch
	if bash scripts/xcheck_reset.sh $(BUILD)/xcheck_fault/rtl > $(BUILD)/xcheck_fault/xcheck.log 2>&1; then \
	  cat $(BUILD)/xcheck_fault/xcheck.log; echo "reset X-check passed with a lost reset"; exit 1; fi
	grep "XCHECK FAIL: .*unknown control output" $(BUILD)/xcheck_fault/xcheck.log

# FLOW CHECKS
PLACED_DB ?= $(BUILD)/flow/place.odb

check-floorplan: place
	python3 scripts/check_floorplan.py $(FLOW_DIR)/pdn.odb
	python3 scripts/check_floorplan.py $(PLACED_DB)

# The floorplan check must fail on a copy with beam_valid on the north edge
check-floorplan-fault: place
	sh tests/check_floorplan_bad_input.sh $(PLACED_DB)

# The floorplan check must fail on the earlier outline, whose notch is 17.3% of the box
check-outline-fault: synth
	sh tests/check_outline_bad_input.sh

# The antenna report reader of the routing and ECO stages finds a violated gate pin and stops on
# an unknown line
check-antenna-report-fault:
	sh tests/antenna_report_bad_input.sh

# Global placement must stop on its four bad inputs
check-place-fault: floorplan
	sh tests/place_checks_bad_input.sh $(BUILD)/flow

early: place
	signoff run signoff/abf.toml --early $(PLACED_DB) --out $(BUILD)/signoff/abf.early

-include eco/checks.mk
