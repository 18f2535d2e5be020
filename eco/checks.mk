# ECO FUNCTION CHECKS
# They run on the patched trees that eco/eco.mk builds: $(ECO_TREE) with every patch and
# $(ECO_BASE_TREE) with every patch but the RTL's.
ECO_CHECKS = $(ECO_DIR)/checks
ECO_SIGNOFF_DESIGN = $(ECO_DIR)/signoff/design.json

.PHONY: eco-model-test eco-model-test-fault eco-vectors-check eco-vectors-check-fault \
  eco-round-off eco-round-off-fault eco-convergence eco-signoff-function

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
	if cd $(ECO_CHECKS)/model_fault && $(PYTHON) -m pytest -q -p no:cacheprovider tests > ../model_fault.log 2>&1; then \
	  cat $(ECO_CHECKS)/model_fault.log; echo "the late change's model tests passed on the base model"; exit 1; fi
	grep "FAILED tests/test_model.py::test_rounding_takes_effect_at_block_start" $(ECO_CHECKS)/model_fault.log
	grep "FAILED tests/test_model.py::test_likelihood_weight_leaves_16_bits_at_k4" $(ECO_CHECKS)/model_fault.log

eco-vectors-check: $(ECO_DIR)/tree.done
	$(ECO_MAKE) -C $(ECO_TREE) vectors-check

# The late change's generator must fail against the base revision's cases
eco-vectors-check-fault: $(ECO_DIR)/tree.done
	mkdir -p $(ECO_CHECKS)
	if cd $(ECO_TREE) && $(PYTHON) model/gen_vectors.py --check --out $(CURDIR)/tests/cases > $(CURDIR)/$(ECO_CHECKS)/vectors_fault.log 2>&1; then \
	  cat $(ECO_CHECKS)/vectors_fault.log; echo "the late change's cases matched the base revision's"; exit 1; fi
	grep "FAIL: round_midblock/ring.hex differs" $(ECO_CHECKS)/vectors_fault.log
	grep "FAIL: revision/ring.hex differs" $(ECO_CHECKS)/vectors_fault.log

# BOTH REVISIONS WITH ROUNDING HELD CLEAR
# Every run of the late change's bench, with round_enable clear in every write, passes and
# gives the same port trace on the base RTL and on the late change's
eco-round-off: $(ECO_DIR)/tree.done $(ECO_DIR)/base.done
	cd $(ECO_TREE) && $(PYTHON) tb/bench.py trace-compare --tree $(abspath $(ECO_BASE_TREE)) --round-off

# Without the bit held clear, the three runs that write it must differ
eco-round-off-fault: $(ECO_DIR)/tree.done $(ECO_DIR)/base.done
	mkdir -p $(ECO_CHECKS)
	if cd $(ECO_TREE) && $(PYTHON) tb/bench.py trace-compare --tree $(abspath $(ECO_BASE_TREE)) \
	  --variant trace_tree_rounding > $(CURDIR)/$(ECO_CHECKS)/round_off_fault.log 2>&1; then \
	  cat $(ECO_CHECKS)/round_off_fault.log; echo "the revisions gave equal traces with rounding on"; exit 1; fi
	grep -A2 "trace test=round_midblock: first difference" $(ECO_CHECKS)/round_off_fault.log
	grep -A2 "trace test=round_reset_main: first difference" $(ECO_CHECKS)/round_off_fault.log
	grep -A2 "trace test=round_reset_ring: first difference" $(ECO_CHECKS)/round_off_fault.log

# CONVERGENCE
eco-convergence: $(ECO_DIR)/tree.done
	$(ECO_MAKE) -C $(ECO_TREE) convergence

# SIGN-OFF OF THE FUNCTION
$(ECO_SIGNOFF_DESIGN): $(ECO_DIR)/tree.done eco/signoff_design.py
	$(PYTHON) eco/signoff_design.py $(ECO_TREE) $@

eco-signoff-function: $(ECO_SIGNOFF_DESIGN)
	signoff run signoff/abf_eco.toml --only lock,design,bench,coverage,mutants -j 4 \
	  --out $(BUILD)/signoff/eco-function
