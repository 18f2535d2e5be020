# ECO REVISION
# The late change is kept as patches, so that rtl/ and design.json keep building the base
# revision. The patches apply in the order of ECO_ORDER to a copy of the sources, and every
# one of them that exists must apply without fuzz. A patch left off the list stops the build.
ECO_DIR = $(BUILD)/eco
ECO_TREE = $(ECO_DIR)/tree
ECO_BASE_TREE = $(ECO_DIR)/base
ECO_FAULT_TREE = $(ECO_DIR)/fault
ECO_ORDER = rtl model tb
ECO_PATCHES = $(foreach name,$(ECO_ORDER),$(wildcard eco/$(name).patch))
ECO_UNLISTED = $(filter-out $(ECO_PATCHES),$(wildcard eco/*.patch))
ECO_COPY = Makefile design.json rtl model tb tests scripts flow constraints doc
ECO_MAKE = $(MAKE) --no-print-directory BUILD=build
ECO_TRACE_BASE = $(PYTHON) eco/trace_base.py

.PHONY: eco-tree eco-bench eco-trace-compare eco-trace-compare-fault eco-trace-base \
  eco-trace-base-fault eco-synth

# Copies $(ECO_COPY) to folder $(1) and applies the patches $(2) in order. The tree is built
# beside its place and moved in only once every patch has applied.
define eco_tree
	@test -z "$(ECO_UNLISTED)" || { echo "ECO FAIL: $(ECO_UNLISTED) not in ECO_ORDER ($(ECO_ORDER))"; exit 1; }
	rm -rf $(1) $(1).new
	mkdir -p $(1).new
	cp -R $(ECO_COPY) $(1).new/
	@for patch in $(2); do \
	  echo "applying $$patch"; \
	  patch -d $(1).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
	    || { echo "ECO FAIL: $$patch does not apply cleanly"; exit 1; }; \
	done
	@if find $(1).new -name '*.rej' -o -name '*.orig' | grep .; then echo "ECO FAIL: rejected hunks"; exit 1; fi
	mv $(1).new $(1)
endef

# The stamp holds the hash of the copied files and the patches, so the trees are rebuilt
# only when one of them changes.
$(ECO_DIR)/tree.stamp: FORCE
	@mkdir -p $(@D)
	@{ echo '$(ECO_PATCHES)'; find $(ECO_COPY) $(ECO_PATCHES) eco/eco.mk -type f -not -name '*.pyc' -print0 \
	  | sort -z | xargs -0 sha256sum; } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/tree.done: $(ECO_DIR)/tree.stamp
	rm -f $@
	$(call eco_tree,$(ECO_TREE),$(ECO_PATCHES))
	touch $@

# The base side of the trace compare: every patch but the RTL's, so that both sides run the
# same bench and cases
$(ECO_DIR)/base.done: $(ECO_DIR)/tree.stamp
	rm -f $@
	$(call eco_tree,$(ECO_BASE_TREE),$(filter-out eco/rtl.patch,$(ECO_PATCHES)))
	touch $@

eco-tree: $(ECO_DIR)/tree.done

# BENCH AND TRACE COMPARE OF THE ECO REVISION
# Each runs the base target inside the tree, whose own build folder is $(ECO_TREE)/build.
eco-bench: $(ECO_DIR)/tree.done
	$(ECO_MAKE) -C $(ECO_TREE) bench

eco-trace-compare: $(ECO_DIR)/tree.done
	$(ECO_MAKE) -C $(ECO_TREE) trace-compare

eco-trace-compare-fault: $(ECO_DIR)/tree.done
	$(ECO_MAKE) -C $(ECO_TREE) trace-compare-fault

# ECO AGAINST BASE
# Port traces of the two revisions, run by run. A run that never writes round_enable must
# give equal traces; a run that does is listed with its first difference.
eco-trace-base: $(ECO_DIR)/tree.done $(ECO_DIR)/base.done
	$(ECO_TRACE_BASE) --base $(ECO_BASE_TREE) --eco $(ECO_TREE)

# The compare must fail once round_enable is stuck at 1 in the ECO revision
eco-trace-base-fault: $(ECO_DIR)/base.done
	$(call eco_tree,$(ECO_FAULT_TREE),$(ECO_PATCHES) tests/faults/eco_round_stuck.patch)
	if $(ECO_TRACE_BASE) --base $(ECO_BASE_TREE) --eco $(ECO_FAULT_TREE) > $(ECO_DIR)/fault.log 2>&1; then \
	  cat $(ECO_DIR)/fault.log; echo "ECO against base passed with round_enable stuck at 1"; exit 1; fi
	grep -A2 "trace test=workload: first difference" $(ECO_DIR)/fault.log
	grep "TRACE BASE FAIL" $(ECO_DIR)/fault.log

# SYNTHESIS OF THE ECO REVISION
eco-synth: $(ECO_DIR)/tree.done
	$(ECO_MAKE) -C $(ECO_TREE) synth FLOW_DIR=$(abspath $(ECO_DIR))/flow FLOW_THREADS=$(FLOW_THREADS)
	cat $(ECO_DIR)/flow/reports/synth_units.txt

FORCE:
