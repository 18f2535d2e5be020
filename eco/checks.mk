# ECO FUNCTION CHECKS
# They run on the patched trees that eco/eco.mk builds: $(ECO_TREE) with every patch and
# $(ECO_BASE_TREE) with every patch but the RTL's.
ECO_CHECKS = $(ECO_DIR)/checks
ECO_SIGNOFF_DESIGN = $(ECO_DIR)/signoff/design.json

.PHONY: eco-model-test eco-model-test-fault eco-vectors-check eco-vectors-check-fault \
  eco-bench-base-fault eco-bench-faults eco-round-off eco-round-off-fault eco-convergence \
  eco-signoff-function

# MODEL
eco-model-test: $(ECO_DIR)/tree.done
	$(ECO_MAKE) -C $(ECO_TREE) model-test

# The late change's model tests must fail on the base model
eco-model-test-fault: $(ECO_DIR)/tree.done
	rm -rf $(ECO_CHECKS)/model_fault
	mkdir -p $(ECO_CHECKS)/model_fault/tests $(ECO_CHECKS)/model_fault/rtl
	cp -R model $(ECO_CHECKS)/model_fault/
	cp rtl/abf_pkg.sv $(ECO_CHECKS)/model_fault/rtl/
	cp $(ECO_TREE)/tests/test_model.py $(ECO_CHECKS)/model_fault/tests/
	if (cd $(ECO_CHECKS)/model_fault && $(PYTHON) -m pytest -q -p no:cacheprovider tests) > $(ECO_CHECKS)/model_fault.log 2>&1; then \
	  cat $(ECO_CHECKS)/model_fault.log; echo "the late change's model tests passed on the base model"; exit 1; fi
	grep "FAILED tests/test_model.py::test_rounding_takes_effect_at_block_start" $(ECO_CHECKS)/model_fault.log
	grep "FAILED tests/test_model.py::test_likelihood_weight_leaves_16_bits_at_k4" $(ECO_CHECKS)/model_fault.log

eco-vectors-check: $(ECO_DIR)/tree.done
	$(ECO_MAKE) -C $(ECO_TREE) vectors-check

# The late change's cases must differ from a copy of its model with rounding taken out
eco-vectors-check-fault: $(ECO_DIR)/tree.done
	rm -rf $(ECO_CHECKS)/vectors_fault
	mkdir -p $(ECO_CHECKS)/vectors_fault
	cp -R $(ECO_TREE)/model $(ECO_CHECKS)/vectors_fault/
	sed -i 's/^ROUNDING = True/ROUNDING = False/' $(ECO_CHECKS)/vectors_fault/model/abf_model.py
	grep -q '^ROUNDING = False' $(ECO_CHECKS)/vectors_fault/model/abf_model.py
	if $(PYTHON) $(ECO_CHECKS)/vectors_fault/model/gen_vectors.py --check --out $(ECO_TREE)/tests/cases \
	  > $(ECO_CHECKS)/vectors_fault.log 2>&1; then \
	  cat $(ECO_CHECKS)/vectors_fault.log; echo "the cases matched a model without rounding"; exit 1; fi
	grep "FAIL: round_midblock/beam.hex differs" $(ECO_CHECKS)/vectors_fault.log
	grep "FAIL: round_reset_main/status.hex differs" $(ECO_CHECKS)/vectors_fault.log

# BENCH
# The late change's bench must fail the four runs that write round_enable on the base RTL
eco-bench-base-fault: $(ECO_DIR)/base.done
	mkdir -p $(ECO_CHECKS)
	if (cd $(ECO_BASE_TREE) && $(PYTHON) tb/bench.py run) > $(ECO_CHECKS)/bench_fault.log 2>&1; then \
	  cat $(ECO_CHECKS)/bench_fault.log; echo "the base RTL passed the rounding runs"; exit 1; fi
	grep "test=round_midblock .*FAIL BENCH FAIL round_midblock: beam sample" $(ECO_CHECKS)/bench_fault.log
	grep "test=round_reset_main .*FAIL BENCH FAIL round_reset_main: beam sample" $(ECO_CHECKS)/bench_fault.log
	grep "test=round_reset_ring .*FAIL BENCH FAIL round_reset_ring: beam sample" $(ECO_CHECKS)/bench_fault.log
	grep "test=saturation .*FAIL BENCH FAIL saturation: beam sample" $(ECO_CHECKS)/bench_fault.log
	test $$(grep -c "FAIL BENCH FAIL" $(ECO_CHECKS)/bench_fault.log) = 4

# It must also fail on each fault planted in the late change's RTL, with the message given
ECO_BENCH_FAULTS = round_mid_block round_no_reset round_bit_k5 round_diagonal_off round_active_pending
ECO_FAULT_SAYS_round_mid_block = round_reset_ring: beam sample
ECO_FAULT_SAYS_round_no_reset = round_reset_main: ring read 3: .* round_active 1 .* expected .* round_active 0
ECO_FAULT_SAYS_round_bit_k5 = round_midblock: beam sample
ECO_FAULT_SAYS_round_diagonal_off = round_midblock: beam sample
ECO_FAULT_SAYS_round_active_pending = round_reset_ring: ring read 4: .* round_active 0 .* expected .* round_active 1

eco-bench-faults: $(addprefix eco-bench-fault-,$(ECO_BENCH_FAULTS))

eco-bench-fault-%: $(ECO_DIR)/tree.done
	rm -rf $(ECO_CHECKS)/fault_$*
	mkdir -p $(ECO_CHECKS)/fault_$*
	cp -R $(ECO_TREE)/design.json $(ECO_TREE)/rtl $(ECO_TREE)/tb $(ECO_TREE)/tests $(ECO_CHECKS)/fault_$*/
	patch -d $(ECO_CHECKS)/fault_$* -p1 --batch --fuzz=0 < eco/faults/$*.patch
	if (cd $(ECO_CHECKS)/fault_$* && $(PYTHON) tb/bench.py run) > $(ECO_CHECKS)/fault_$*/bench.log 2>&1; then \
	  cat $(ECO_CHECKS)/fault_$*/bench.log; echo "the bench passed with fault $*"; exit 1; fi
	grep "BENCH FAIL $(ECO_FAULT_SAYS_$*)" $(ECO_CHECKS)/fault_$*/bench.log

# BOTH REVISIONS WITH ROUNDING HELD CLEAR
# Every run of the late change's bench, with round_enable clear in every write, passes and
# gives the same port trace on the base RTL and on the late change's
eco-round-off: $(ECO_DIR)/tree.done $(ECO_DIR)/base.done
	cd $(ECO_TREE) && $(PYTHON) tb/bench.py trace-compare --tree $(abspath $(ECO_BASE_TREE)) --round-off

# Without the bit held clear, the four runs that write it must differ
eco-round-off-fault: $(ECO_DIR)/tree.done $(ECO_DIR)/base.done
	mkdir -p $(ECO_CHECKS)
	if (cd $(ECO_TREE) && $(PYTHON) tb/bench.py trace-compare --tree $(abspath $(ECO_BASE_TREE)) \
	  --variant trace_tree_rounding) > $(ECO_CHECKS)/round_off_fault.log 2>&1; then \
	  cat $(ECO_CHECKS)/round_off_fault.log; echo "the revisions gave equal traces with rounding on"; exit 1; fi
	grep -A2 "trace test=round_midblock: first difference" $(ECO_CHECKS)/round_off_fault.log
	grep -A2 "trace test=round_reset_main: first difference" $(ECO_CHECKS)/round_off_fault.log
	grep -A2 "trace test=round_reset_ring: first difference" $(ECO_CHECKS)/round_off_fault.log
	grep -A2 "trace test=saturation: first difference" $(ECO_CHECKS)/round_off_fault.log
	test $$(grep -c "first difference" $(ECO_CHECKS)/round_off_fault.log) = 4

# CONVERGENCE
eco-convergence: $(ECO_DIR)/tree.done
	$(ECO_MAKE) -C $(ECO_TREE) convergence

# SIGN-OFF OF THE FUNCTION
$(ECO_SIGNOFF_DESIGN): $(ECO_DIR)/tree.done eco/signoff_design.py
	$(PYTHON) eco/signoff_design.py $(ECO_TREE) $@

eco-signoff-function: $(ECO_SIGNOFF_DESIGN)
	signoff run signoff/abf_eco.toml --only lock,design,bench,coverage,mutants -j 4 \
	  --out $(BUILD)/signoff/eco-function
