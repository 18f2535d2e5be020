# LATE CHANGE
# The ECO revision's layout is built in a folder of its own from the base's final routed
# database, so that make keeps building the base from the frozen RTL. The late stage adds the
# rounding logic and the round_enable flop and routes what it changed; the ECO rounds of
# flow/eco.tcl follow only when its timing summary asks for them, then fill and GDS.
LATE_DIR ?= $(BUILD)/flow_eco
LATE_FROM ?= $(FLOW_DIR)/final.odb
LATE_ROUTE ?= 1
LATE_ENV = $(BACKEND_ENV) FLOW_DIR=$(LATE_DIR) LATE_FROM=$(LATE_FROM) LATE_ROUTE=$(LATE_ROUTE)
LATE_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LATE_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp

.PHONY: late-change late-eco late-final late-gds late-signoff late-change-fault late-scan-shift

late-change: $(LATE_DIR)/late.odb
late-eco: $(LATE_DIR)/eco.odb
late-final: $(LATE_DIR)/final.odb
late-gds: $(LATE_DIR)/final.gds

# CONTENT STAMPS
define late_stamp
	@mkdir -p $(@D)
	@{ echo '$(LATE_ENV)'; cat $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define late_run
	@mkdir -p $(LATE_DIR)/logs
	@echo "$(1): $(LATE_DIR)/logs/$(1).log"
	@start=$$(date +%s); $(LATE_ENV) $(2) > $(LATE_DIR)/logs/$(1).log 2>&1 || { tail -40 $(LATE_DIR)/logs/$(1).log; exit 1; }; \
	  echo "$(1): $$(( ($$(date +%s) - start + 30) / 60 )) min"
endef

$(LATE_DIR)/late.stamp: $(LATE_FROM) $(LATE_DIR)/late_rounding.tcl $(FUNC_SDC) flow/late_change.tcl flow/antennas.tcl \
  $(OPENROAD_COMMON) flow/late.mk FORCE
	$(late_stamp)
$(LATE_DIR)/eco.stamp: $(LATE_DIR)/late.odb $(FUNC_SDC) flow/eco.tcl flow/antennas.tcl $(OPENROAD_COMMON) flow/late.mk FORCE
	$(late_stamp)
$(LATE_DIR)/final.stamp: $(LATE_DIR)/eco.odb $(FUNC_SDC) flow/finish.tcl $(OPENROAD_COMMON) flow/late.mk FORCE
	$(late_stamp)
$(LATE_DIR)/gds.stamp: $(LATE_DIR)/final.odb flow/gds.py flow/late.mk FORCE
	$(late_stamp)

# STAGES
# The boundary unit's rounding correction (flow/late_rounding.sv), synthesized with the flow's
# mapping and written as the stage's cell list (scripts/late_rounding.py). The list is
# rewritten only when it changes, since the stage's stamp hashes it.
$(LATE_DIR)/late_rounding.tcl: flow/late_rounding.sv flow/late_rounding_synth.tcl flow/settings.tcl \
  flow/abc_delay.script scripts/late_rounding.py
	@mkdir -p $(@D)/logs $(@D)/reports
	FLOW_DIR=$(LATE_DIR) yosys -c flow/late_rounding_synth.tcl > $(LATE_DIR)/logs/late_rounding_synth.log 2>&1 \
	  || { tail -20 $(LATE_DIR)/logs/late_rounding_synth.log; exit 1; }
	$(PYTHON) scripts/late_rounding.py $(LATE_DIR)/late_rounding.v $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LATE_DIR)/late.odb: $(LATE_DIR)/late.stamp
	$(call late_run,late_change,openroad -no_init -exit flow/late_change.tcl)

# eco.tcl reads its first round from route.odb of its folder. When the late stage's timing
# needs no repair, its database goes on unchanged.
$(LATE_DIR)/eco.odb: $(LATE_DIR)/eco.stamp
	cp $(LATE_DIR)/late.odb $(LATE_DIR)/route.odb
	@if grep -qx "eco_needed 1" $(LATE_DIR)/reports/late_summary.txt; then \
	  echo "eco: $(LATE_DIR)/logs/eco.log"; \
	  $(LATE_ENV) ECO_SIZING_ONLY=1 openroad -no_init -exit flow/eco.tcl > $(LATE_DIR)/logs/eco.log 2>&1 \
	    || { tail -40 $(LATE_DIR)/logs/eco.log; exit 1; }; \
	else \
	  echo "eco: the late stage met setup, hold, slew and capacitance, no ECO round"; \
	  cp $(LATE_DIR)/route.odb $@; echo "rounds 0" > $(LATE_DIR)/reports/eco_summary.txt; \
	fi

$(LATE_DIR)/final.odb: $(LATE_DIR)/final.stamp
	$(call late_run,finish,FINISH_FROM=eco openroad -no_init -exit flow/finish.tcl)
$(LATE_DIR)/final.gds: $(LATE_DIR)/gds.stamp
	$(call late_run,gds,python3 flow/gds.py $(LATE_DIR)/final.def $(LATE_DIR)/final.gds)

# CHECKS
# Sign-off of the ECO revision's layout. Its equivalence check proves the layout against the
# ECO synthesis, and its frozen check holds pins, outline and clock tree to the base.
late-signoff: late-gds eco-synth $(ECO_DIR)/signoff/design.json
	signoff run signoff/abf_eco.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/abf_eco -j $(SIGNOFF_JOBS) \
	  -D flow=$(FLOW_DIR) -D flow_eco=$(LATE_DIR)

# The ECO revision's part of make signoff: the floorplan check and the scan shift simulation of
# its final database (every chain, the one that takes round_enable one flop longer than the
# base's), the reset X-check of its RTL, and sign-off with signoff/abf_eco.toml.
signoff-eco: late-gds eco-synth $(ECO_DIR)/signoff/design.json
	status=0; \
	python3 scripts/check_floorplan.py $(LATE_DIR)/final.odb || status=1; \
	python3 scripts/scan_shift.py --db $(LATE_DIR)/final.odb --simulator verilator --out $(BUILD)/scan/eco_final || status=1; \
	$(ECO_MAKE) -C $(ECO_TREE) xcheck-reset || status=1; \
	signoff run signoff/abf_eco.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/abf_eco -j $(SIGNOFF_JOBS) \
	  -D flow=$(FLOW_DIR) -D flow_eco=$(LATE_DIR) || status=1; \
	exit $$status

# The kit's extra DRC rules and its density deck on the ECO revision's GDS
.PHONY: drc-full-eco
drc-full-eco: late-gds
	signoff run signoff/abf_drc_full.toml --only drc --out $(BUILD)/signoff/abf_drc_full_eco -j $(SIGNOFF_JOBS) \
	  -D flow=$(LATE_DIR)

# The stage must stop on a clone of the imag adder's bit-0 gate
late-change-fault: $(LATE_DIR)/late_rounding.tcl
	@mkdir -p $(LATE_DIR)/fault
	if $(LATE_ENV) FLOW_DIR=$(LATE_DIR)/fault LATE_ROUNDING=$(LATE_DIR)/late_rounding.tcl \
	  LATE_EDIT=tests/faults/late_clone.tcl openroad -no_init -exit flow/late_change.tcl \
	  > $(LATE_DIR)/fault/late_change.log 2>&1; then \
	  tail -20 $(LATE_DIR)/fault/late_change.log; echo "the late stage took a cloned gate"; exit 1; fi
	grep "late_change: .* has a clone, .*_clone, " $(LATE_DIR)/fault/late_change.log

late-scan-shift:
	$(PYTHON) scripts/scan_shift.py --db $(LATE_DIR)/late.odb --simulator $(SCAN_SIMULATOR) --out $(BUILD)/scan/late
