# Spare cell ECO (release 1.2) on the routed layout of release 1.1

SPARE_DIR := build/eco2
SPARE_START_DB := build/eco1/final/final.odb
SPARE_START_DEF := build/eco1/final/final.def
SPARE_FILES := eco/spares.tcl eco/spare_cells.tcl eco/spare_groups.tcl

.PHONY: eco2-plan eco2 eco2-final eco2-gds eco2-views eco2-lanes eco2-checks eco2-check-handoff eco2-equiv \
  eco2-flow-gate eco2-picture clean-eco2

eco2: $(SPARE_DIR)/eco/eco.odb
eco2-final: $(SPARE_DIR)/final/final.odb
eco2-gds: $(SPARE_DIR)/gds/$(TOP).gds

# Plan of the groups from release 1.1's layout
# Commit the written eco/spare_groups.tcl whenever the plan's settings change.
eco2-plan: $(SPARE_START_DB) eco/plan_spares.py eco/spare_cells.tcl
	@mkdir -p $(SPARE_DIR)/plan
	python3 eco/plan_spares.py --def $(SPARE_START_DEF) --lef $(CELL_LEFS) \
	  --area-per-group $$(sed -n 's/^set spare_area_per_group //p' eco/spare_cells.tcl) \
	  --least-area $$(sed -n 's/^set spare_least_area //p' eco/spare_cells.tcl) \
	  --out eco/spare_groups.tcl --report $(SPARE_DIR)/plan/groups.rpt

# Stage inputs, by content as in the flow
INPUTS_eco2/eco := $(SPARE_START_DB) $(SPARE_FILES) $(BACKEND_SETTINGS) flow/settings/route.tcl flow/settings/final.tcl
INPUTS_eco2/final := $(SPARE_DIR)/eco/eco.odb $(BACKEND_SETTINGS) flow/settings/route.tcl flow/settings/final.tcl \
  flow/final.tcl $(REPORT_HOOK)
INPUTS_eco2/gds := $(SPARE_DIR)/final/final.odb flow/gds_merge.py
INPUTS_eco2/views := $(SPARE_DIR)/final/final.odb $(BACKEND_SETTINGS) flow/settings/final.tcl flow/views.tcl \
  flow/handoff_arrivals.tcl flow/handoff_sdc.py constraints/shift.sdc

$(SPARE_DIR)/eco/inputs.sha256: $(SPARE_START_DB)
$(SPARE_DIR)/final/inputs.sha256: $(SPARE_DIR)/eco/eco.odb
$(SPARE_DIR)/gds/inputs.sha256: $(SPARE_DIR)/final/final.odb
$(SPARE_DIR)/views/inputs.sha256: $(SPARE_DIR)/final/final.odb

# Spare groups placed in free sites and their tie nets routed
$(SPARE_DIR)/eco/eco.odb: $(SPARE_DIR)/eco/inputs.sha256
	BACKEND_DIR=$(SPARE_DIR) ECO_START_DB=$(SPARE_START_DB) $(TIME) $(PNR_RUN) eco/spares.tcl \
	  > $(SPARE_DIR)/eco/spares.log 2>&1
	@cat $(SPARE_DIR)/eco/runtime.txt

# Fill, netlist and parasitics, the flow's final stage
$(SPARE_DIR)/final/final.odb: $(SPARE_DIR)/final/inputs.sha256
	BACKEND_DIR=$(SPARE_DIR) $(TIME) $(PNR_RUN) flow/final.tcl > $(SPARE_DIR)/final/final.log 2>&1
	@cat $(SPARE_DIR)/final/runtime.txt

$(SPARE_DIR)/gds/$(TOP).gds: $(SPARE_DIR)/gds/inputs.sha256
	python3 flow/gds_merge.py --def $(SPARE_DIR)/final/final.def --top $(TOP) --tech $(GDS_TECH) \
	  --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty '$(GDS_EMPTY)' --out $@ > $(SPARE_DIR)/gds/gds.log 2>&1

# Hand-off views of release 1.2, by the flow's view scripts on the ECO's layout
SPARE_VIEW_FILES := $(patsubst build/%,$(SPARE_DIR)/%,$(VIEW_FILES))
SPARE_VIEW_ARRIVALS := $(patsubst build/%,$(SPARE_DIR)/%,$(VIEW_ARRIVALS))

eco2-views: $(SPARE_VIEW_FILES)

$(SPARE_DIR)/views/$(TOP).lef: $(SPARE_DIR)/views/$(TOP)_func_slow.lib
$(SPARE_DIR)/views/$(TOP)_%.lib: $(SPARE_DIR)/views/inputs.sha256
	BACKEND_DIR=$(SPARE_DIR) VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(PNR_RUN) flow/views.tcl > $(SPARE_DIR)/views/views_$*.log 2>&1

$(SPARE_DIR)/views/work/%_arrivals.txt: $(SPARE_DIR)/views/inputs.sha256
	@mkdir -p $(@D)
	BACKEND_DIR=$(SPARE_DIR) VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(PIN_THREADS) env $(VIEW_RUN) flow/handoff_arrivals.tcl > $(SPARE_DIR)/views/work/arrivals_$*.log 2>&1

$(SPARE_DIR)/views/constraints.txt: $(SPARE_VIEW_ARRIVALS)
	python3 flow/handoff_sdc.py --top $(TOP) --modes $(VIEW_MODES) --work $(SPARE_DIR)/views/work \
	  --out $(SPARE_DIR)/views > $(SPARE_DIR)/views/work/constraints.log 2>&1 \
	  || { cat $(SPARE_DIR)/views/work/constraints.log; exit 1; }
	@cat $(SPARE_DIR)/views/work/constraints.log

$(SPARE_DIR)/views/$(TOP).gds: $(SPARE_DIR)/gds/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@
$(SPARE_DIR)/views/$(TOP).v $(SPARE_DIR)/views/$(TOP)_slow.spef $(SPARE_DIR)/views/$(TOP)_fast.spef: $(SPARE_DIR)/views/%: \
  $(SPARE_DIR)/final/final.odb
	@mkdir -p $(@D)
	cp $(SPARE_DIR)/final/$* $@

$(SPARE_DIR)/views/lane_skew.rpt: $(SPARE_DIR)/final/final.odb scripts/measure_timing.tcl scripts/judge_timing.py
	@mkdir -p $(@D)
	$(CHECK_MAKE) check-lane-skew $(SPARE_CHECK_VARS)
	cp $(SPARE_DIR)/checks/lane_skew.rpt $@

# Lane windows of the ECO's layout at each corner
eco2-lanes: $(SPARE_DIR)/views/lanes_slow.rpt $(SPARE_DIR)/views/lanes_fast.rpt
$(SPARE_DIR)/views/lanes_%.rpt: $(SPARE_DIR)/final/final.odb flow/lanes.tcl
	@mkdir -p $(@D)
	BACKEND_DIR=$(SPARE_DIR) VIEW_CORNER=$* $(VIEW_RUN) flow/lanes.tcl > $(SPARE_DIR)/views/lanes_$*.log 2>&1

# Own checks on the ECO's layout
# The scan chains are release 1.1's, which the spares leave as they are.
SPARE_CHECK_VARS = CHECK_DIR=$(SPARE_DIR)/checks STAGE_DB=$(SPARE_DIR)/final/final.odb \
  CLOCK_DB=$(SPARE_DIR)/final/final.odb NETLIST=$(SPARE_DIR)/final/$(TOP).v \
  CHAIN_REPORT=build/eco1/route/scan_chains.rpt HANDOFF_VIEWS=$(SPARE_DIR)/views

eco2-checks:
	@failed=""; \
	$(CHECK_MAKE) checks $(SPARE_CHECK_VARS) || failed="$$failed checks"; \
	$(CHECK_MAKE) check-spares SPARE_DB=$(SPARE_DIR)/final/final.odb || failed="$$failed check-spares"; \
	if [ -n "$$failed" ]; then echo "eco2-checks failed:$$failed"; exit 1; fi

eco2-check-handoff:
	$(CHECK_MAKE) check-handoff $(SPARE_CHECK_VARS)

# ECO netlist against release 1.1's patched RTL
eco2-equiv:
	$(CHECK_MAKE) equiv EQUIV_DIR=$(shell readlink -f build)/eco2/equiv EQUIV_NETLIST=$(SPARE_DIR)/final/$(TOP).v \
	  RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_DIR)/synth

# Slack and router violations of the ECO against the open items
eco2-flow-gate:
	$(CHECK_MAKE) flow-gate FLOW_REPORT=$(SPARE_DIR)/final/timing.rpt FLOW_ROUTE_REPORT=$(SPARE_DIR)/eco/timing.rpt \
	  FLOW_OWN_KEY=eco2_flow_slack

clean-eco2:
	rm -rf $(SPARE_DIR)

# Picture of the spare groups among the macros
eco2-picture: $(SPARE_DIR)/final/final.odb eco/picture_def.py
	python3 eco/picture_def.py --def $(SPARE_DIR)/final/final.def --keep '^spare_' --no-supply-pins --out $(SPARE_DIR)/final/picture.def
	PICTURE_DEF=$(SPARE_DIR)/final/picture.def PICTURE_PNG=$(SPARE_DIR)/final/eco2.png $(VIEW_RUN) flow/picture.tcl \
	  > $(SPARE_DIR)/final/picture.log 2>&1
