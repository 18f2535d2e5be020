# P = 1 EQUIVALENCE WITH THE RTL FREEZE
EQUIV_FAULT = $(BUILD)/equiv_fault

.PHONY: equiv-p1 equiv-p1-fault

equiv-p1:
	bash scripts/equiv_p1.sh

# The check must fail once the rotation's output clock gate has its enable inverted
equiv-p1-fault:
	rm -rf $(EQUIV_FAULT)
	mkdir -p $(EQUIV_FAULT)
	cp -r rtl $(EQUIV_FAULT)/rtl
	patch -d $(EQUIV_FAULT) -p1 < tests/faults/equiv_clock_gate_enable.patch
	if bash scripts/equiv_p1.sh $(EQUIV_FAULT)/rtl $(EQUIV_FAULT)/check > $(EQUIV_FAULT)/equiv.log 2>&1; then \
	  cat $(EQUIV_FAULT)/equiv.log; echo "P = 1 equivalence passed with an inverted clock-gate enable"; exit 1; fi
	grep -A3 "EQUIV FAIL: abf_cordic_rotate" $(EQUIV_FAULT)/equiv.log | grep "Unproven .*cosine"
