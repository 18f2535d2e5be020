ROUTE_THREADS ?= 8
REPAIR_THREADS ?= 8
SIGNOFF_OUT ?= build/signoff/abf
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=                      # --record for a release run
ECO ?= 1
FINISH_FROM = $(if $(filter 1,$(ECO)),eco,route)

BACKEND_OVERRIDES = CTS_SETUP_REPAIR SETUP_REPAIR_TNS GRT_ALLOW_CONGESTION GRT_ITERATIONS \
  ROUTE_END_ITER ROUTE_ALLOW_VIOLATIONS GRT_ADJUSTMENTS \
  GRT_REPAIR GRT_THREADS
BACKEND_ENV = $(FLOW_ENV) ROUTE_THREADS=$(ROUTE_THREADS) REPAIR_THREADS=$(REPAIR_THREADS) \
  $(foreach name,$(BACKEND_OVERRIDES),$(if $($(name)),$(name)="$($(name))"))

.PHONY: cts route eco final gds signoff
cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds

# CONTENT STAMPS
define backend_stamp
	@mkdir -p $(@D)
	@{ echo '$(BACKEND_ENV)'; cat $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define backend_run
	@mkdir -p $(FLOW_DIR)/logs
	@echo "$(1): $(FLOW_DIR)/logs/$(1).log"
	@start=$$(date +%s); $(BACKEND_ENV) $(2) > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -40 $(FLOW_DIR)/logs/$(1).log; exit 1; }; \
	  echo "$(1): $$(( ($$(date +%s) - start + 30) / 60 )) min"
endef

$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/place.odb $(FUNC_SDC) flow/cts.tcl $(OPENROAD_COMMON) flow/backend.mk FORCE
	$(backend_stamp)
$(FLOW_DIR)/global_route.stamp: $(FLOW_DIR)/cts.odb $(FUNC_SDC) flow/global_route.tcl $(OPENROAD_COMMON) flow/backend.mk FORCE
	$(backend_stamp)
$(FLOW_DIR)/route.stamp: $(FLOW_DIR)/global_route.odb flow/detail_route.tcl flow/antennas.tcl $(OPENROAD_COMMON) flow/backend.mk FORCE
	$(backend_stamp)
$(FLOW_DIR)/eco.stamp: $(FLOW_DIR)/route.odb $(FUNC_SDC) flow/eco.tcl flow/antennas.tcl $(OPENROAD_COMMON) flow/backend.mk FORCE
	$(backend_stamp)
$(FLOW_DIR)/final.stamp: $(FLOW_DIR)/$(FINISH_FROM).odb $(FUNC_SDC) flow/finish.tcl $(OPENROAD_COMMON) flow/backend.mk FORCE
	$(backend_stamp)
$(FLOW_DIR)/gds.stamp: $(FLOW_DIR)/final.odb flow/gds.py flow/backend.mk FORCE
	$(backend_stamp)

# STAGES
# The ECO repairs what extraction shows on the routed database. ECO=0 takes fill and GDS
# straight from the routed database.
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.stamp
	$(call backend_run,cts,openroad -no_init -exit flow/cts.tcl)
$(FLOW_DIR)/global_route.odb: $(FLOW_DIR)/global_route.stamp
	$(call backend_run,global_route,openroad -no_init -exit flow/global_route.tcl)
$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.stamp
	$(call backend_run,detail_route,openroad -no_init -exit flow/detail_route.tcl)
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.stamp
	$(call backend_run,eco,openroad -no_init -exit flow/eco.tcl)
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.stamp
	$(call backend_run,finish,FINISH_FROM=$(FINISH_FROM) openroad -no_init -exit flow/finish.tcl)
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/gds.stamp
	$(call backend_run,gds,python3 flow/gds.py $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds)

# SIGN-OFF
# make signoff builds and signs off both revisions: the base from the frozen RTL, then the
# late change on the base's final database (flow/late.mk). The ECO revision's sign-off runs
# even when the base's fails, and every check runs even when an earlier one fails, so that one
# run gives every open item.
.PHONY: signoff-base signoff-eco
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	exit $$status

signoff-base: $(FLOW_DIR)/final.gds
	status=0; \
	python3 scripts/check_floorplan.py $(FLOW_DIR)/final.odb || status=1; \
	python3 scripts/scan_shift.py --db $(FLOW_DIR)/final.odb --simulator verilator --out $(BUILD)/scan/final || status=1; \
	signoff run signoff/abf.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) -D flow=$(FLOW_DIR) || status=1; \
	exit $$status

# The kit's extra DRC rules and its density deck, which sign-off leaves out at this size. The
# density rules fail on the block alone, since fill is left to the chip.
.PHONY: drc-full
drc-full: $(FLOW_DIR)/final.gds
	signoff run signoff/abf_drc_full.toml --only drc --out $(BUILD)/signoff/abf_drc_full -j $(SIGNOFF_JOBS) \
	  -D flow=$(FLOW_DIR)
