REVISION ?= base
VIEWS_DIR ?= $(BUILD)/views/$(REVISION)
VIEWS_DB ?= $(FLOW_DIR)/final.odb
VIEWS_GDS ?= $(FLOW_DIR)/final.gds
VIEW_THREADS ?= 4
VIEW_PARASITICS ?= extracted          # placement, for a trial on an unrouted database
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift

VIEWS_ENV = FLOW_DIR=$(FLOW_DIR) VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) \
  VIEW_PARASITICS=$(strip $(VIEW_PARASITICS)) TMPDIR=/tmp
VIEW_SCRIPTS = flow/handoff.tcl flow/views.tcl flow/settings.tcl flow/handoff.mk

VIEW_LIBERTY = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/abf_$(mode)_$(corner).lib))
VIEW_FILES = $(VIEWS_DIR)/abf.gds $(VIEWS_DIR)/abf.lef $(VIEWS_DIR)/abf.v $(VIEWS_DIR)/abf_physical.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/abf_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/abf_$(mode).sdc) $(VIEW_LIBERTY)

.PHONY: views views-eco check-views check-views-fault

views: $(VIEW_FILES)
	python3 scripts/check_views.py $(VIEWS_DIR) --database $(VIEWS_DB)

# The ECO revision's database comes from a later stage, so its flow folder is named on the
# command line.
views-eco:
	@test -n "$(ECO_FLOW_DIR)" || { echo "views-eco: set ECO_FLOW_DIR to the ECO revision's flow folder"; exit 1; }
	$(MAKE) views REVISION=eco FLOW_DIR=$(ECO_FLOW_DIR)

check-views:
	python3 scripts/check_views.py $(VIEWS_DIR) --database $(VIEWS_DB)

# The views check must fail on a copy of the views whose typical Liberty has lost snap_valid
check-views-fault:
	sh tests/check_views_bad_input.sh $(VIEWS_DIR) $(VIEWS_DB)

# INPUT STAMPS
# The flow's own outputs are never prerequisites here, or make would try to build them
# again through their stamps. Each input is hashed instead, and a stamp is rewritten only
# when its hash changes.
define views_input
	@mkdir -p $(@D)
	@for file in $(1); do \
	  test -s "$$file" || { echo "views: $$file is missing or empty"; exit 1; }; done
	@{ echo '$(VIEWS_ENV)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(VIEWS_DIR)/database.stamp: FORCE
	$(call views_input,$(VIEWS_DB))
$(VIEWS_DIR)/layout.stamp: FORCE
	$(call views_input,$(VIEWS_GDS))

# VIEW STEPS
# One OpenROAD session at a time, whatever the -j, to share the machine with the flow.
define view_run
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views $(1): $(VIEWS_DIR)/logs/$(1).log"
	@rm -f $(3)
	@start=$$(date +%s); \
	  $(VIEWS_ENV) $(2) VIEW_THREADS=$(VIEW_THREADS) flock $(BUILD)/views.lock \
	    openroad -no_init -exit flow/handoff.tcl > $(VIEWS_DIR)/logs/$(1).log 2>&1 \
	  || { tail -30 $(VIEWS_DIR)/logs/$(1).log; rm -f $(3); exit 1; }; \
	  echo "views $(1): $$(( $$(date +%s) - start )) s"
endef

$(VIEWS_DIR)/abf.gds: $(VIEWS_DIR)/layout.stamp
	cp $(VIEWS_GDS) $@.partial
	mv $@.partial $@

$(VIEWS_DIR)/abf.lef: $(VIEWS_DIR)/database.stamp $(VIEW_SCRIPTS)
	$(call view_run,lef,VIEW=lef,$@)

$(VIEWS_DIR)/abf.v $(VIEWS_DIR)/abf_physical.v &: $(VIEWS_DIR)/database.stamp $(VIEW_SCRIPTS)
	$(call view_run,netlist,VIEW=netlist,$(VIEWS_DIR)/abf.v $(VIEWS_DIR)/abf_physical.v)

$(VIEWS_DIR)/abf_%.spef: $(VIEWS_DIR)/database.stamp $(VIEW_SCRIPTS)
	$(call view_run,spef_$*,VIEW=spef CORNER=$*,$@)

$(VIEWS_DIR)/abf_%.sdc: constraints/abf_%.sdc $(VIEWS_DIR)/abf_slow.spef $(VIEWS_DIR)/database.stamp $(VIEW_SCRIPTS)
	$(call view_run,sdc_$*,VIEW=sdc MODE=$*,$@)

define liberty_rule
$(VIEWS_DIR)/abf_$(1)_$(2).lib: $(VIEWS_DIR)/abf_$(1).sdc $(VIEWS_DIR)/abf_$(2).spef $(VIEWS_DIR)/database.stamp $(VIEW_SCRIPTS)
	$$(call view_run,liberty_$(1)_$(2),VIEW=liberty MODE=$(1) CORNER=$(2),$$@)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call liberty_rule,$(mode),$(corner)))))
