# TESTBENCH
TB_BENCH = $(PYTHON) tb/bench.py
TB_ORIGINAL ?= rtl/original
TB_FAULT = $(BUILD)/tb/fault

.PHONY: bench bench-original trace-compare trace-compare-fault xcheck-reset

bench:
	$(TB_BENCH) run

bench-original:
	$(TB_BENCH) run --original $(TB_ORIGINAL)

trace-compare:
	$(TB_BENCH) trace-compare --original $(TB_ORIGINAL)

# The planted one-cycle delay must make the compare fail
trace-compare-fault:
	rm -rf $(TB_FAULT)
	mkdir -p $(TB_FAULT)/rtl/original
	cp $(TB_ORIGINAL)/abf_internal_unit.sv $(TB_ORIGINAL)/abf_boundary_unit.sv $(TB_FAULT)/rtl/original/
	patch -d $(TB_FAULT) -p1 < tests/faults/trace_delay.patch
	if $(TB_BENCH) trace-compare --original $(TB_FAULT)/rtl/original --variant trace_fault > $(TB_FAULT)/compare.log 2>&1; then \
	  cat $(TB_FAULT)/compare.log; echo "trace-compare passed with the planted delay"; exit 1; fi
	grep -A2 "first difference" $(TB_FAULT)/compare.log

xcheck-reset:
	bash scripts/xcheck_reset.sh

# P = 2 VARIANT
# A copy of rtl/ with the package set to two internal units; the shipped package stays at P = 1
TB_P2 = $(BUILD)/p2

.PHONY: bench-p2

bench-p2:
	rm -rf $(TB_P2)
	mkdir -p $(TB_P2)/tests
	cp -r rtl design.json $(TB_P2)/
	sed -i 's/localparam int P = 1;/localparam int P = 2;/' $(TB_P2)/rtl/abf_pkg.sv
	grep -q 'localparam int P = 2;' $(TB_P2)/rtl/abf_pkg.sv
	ln -s $(CURDIR)/tb $(TB_P2)/tb
	ln -s $(CURDIR)/tests/cases $(TB_P2)/tests/cases
	cd $(TB_P2) && $(TB_BENCH) run --variant p2
