# Release counter ECO (release 1.1) on the routed layout of release 1.0

ECO := eco1
ECO_DIR := build/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/release_counters_rtl.patch eco/release_counters_tb.patch
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_START_DB := build/final/final.odb
ECO_START_CHAINS := build/place/scan_chains.rpt
ECO_START_SPEF := build/final/$(TOP)_slow.spef
# Repair in the ECO holds every start cell (eco/repair_hook.tcl) on top of the flow's settings
ECO_ENV = BACKEND_DIR=$(ECO_DIR) REPAIR_HOOK=eco/repair_hook.tcl ECO_FLOW_REPAIR_HOOK=$(REPAIR_HOOK) \
  ECO_START_CELLS=$(ECO_DIR)/route/start_cells.txt

.PHONY: eco-src eco-synth eco1 eco1-final eco1-gds eco1-views eco1-lanes eco1-checks eco1-check-handoff eco1-equiv eco1-except eco1-picture \
  eco1-flow-gate eco1-bench clean-eco

eco-src: $(ECO_SRC)/design.json
eco-synth: $(ECO_DIR)/synth/$(TOP).v
eco1: $(ECO_DIR)/eco/eco.odb
eco1-final: $(ECO_DIR)/final/final.odb
eco1-gds: $(ECO_DIR)/gds/$(TOP).gds

# Stage inputs, by content as in the flow
INPUTS_$(ECO)/src := $(ECO_PATCHES) design.json $(RTL_FILES) \
  $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["bench"]["files"] + [d["model"]]))')
INPUTS_$(ECO)/synth := $(ECO_SRC)/design.json $(ECO_RTL_FILES) $(TOOL_FILES) constraints/func.sdc eco/synth.sdc
INPUTS_$(ECO)/cones := $(ECO_DIR)/synth/$(TOP).v build/final/final.odb eco/cones.py eco/changed_registers.txt
INPUTS_$(ECO)/route := $(ECO_DIR)/cones/cones.tcl $(ECO_START_DB) $(ECO_START_CHAINS) $(ECO_START_SPEF) eco/edit.tcl \
  eco/repair_hook.tcl $(BACKEND_SETTINGS) flow/settings/route.tcl flow/settings/final.tcl
INPUTS_$(ECO)/eco := $(ECO_DIR)/route/route.odb $(BACKEND_SETTINGS) flow/settings/route.tcl flow/eco.tcl \
  eco/repair_hook.tcl eco/settle.tcl
INPUTS_$(ECO)/final := $(ECO_DIR)/eco/eco.odb $(BACKEND_SETTINGS) flow/settings/route.tcl flow/settings/final.tcl \
  flow/final.tcl $(REPORT_HOOK)
INPUTS_$(ECO)/gds := $(ECO_DIR)/final/final.odb flow/gds_merge.py
INPUTS_$(ECO)/views := $(ECO_DIR)/final/final.odb $(BACKEND_SETTINGS) flow/settings/final.tcl flow/views.tcl \
  flow/handoff_arrivals.tcl flow/handoff_sdc.py constraints/shift.sdc

$(ECO_DIR)/synth/inputs.sha256: $(ECO_SRC)/design.json
$(ECO_DIR)/cones/inputs.sha256: $(ECO_DIR)/synth/$(TOP).v build/final/final.odb
$(ECO_DIR)/route/inputs.sha256: $(ECO_DIR)/cones/cones.tcl build/final/final.odb
$(ECO_DIR)/eco/inputs.sha256: $(ECO_DIR)/route/route.odb
$(ECO_DIR)/final/inputs.sha256: $(ECO_DIR)/eco/eco.odb
$(ECO_DIR)/gds/inputs.sha256: $(ECO_DIR)/final/final.odb
$(ECO_DIR)/views/inputs.sha256: $(ECO_DIR)/final/final.odb

# Patched copy of the sources
# The copy's design.json names its files from the project's root, as sign-off reads it.
$(ECO_SRC)/design.json: $(ECO_DIR)/src/inputs.sha256
	rm -rf $(addprefix $(ECO_SRC)/,rtl tb model design.json)
	cp -r rtl tb model design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; path = sys.argv[1]; prefix = sys.argv[2]; d = json.load(open(path)); \
	  d["files"] = [prefix + f for f in d["files"]]; d["model"] = prefix + d["model"]; \
	  d["bench"]["files"] = [prefix + f for f in d["bench"]["files"]]; \
	  json.dump(d, open(path, "w"), indent=2); open(path, "a").write("\n")' $@ $(ECO_SRC)/

# Synthesis of the patched RTL, with the flow's own script and settings
# The functional constraints get the ECO's budgets for the counter paths (eco/synth.sdc).
$(ECO_DIR)/synth/$(TOP).v: $(ECO_DIR)/synth/inputs.sha256
	cat constraints/func.sdc eco/synth.sdc > $(ECO_DIR)/synth/$(TOP).sdc
	RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_DIR)/synth SDC_FILE=$(ECO_DIR)/synth/$(TOP).sdc \
	  $(TIME) $(SYNTH_RUN) > $(ECO_DIR)/synth/synth.log 2>&1
	@cat $(ECO_DIR)/synth/runtime.txt

# Fan-in cones of the changed and new registers, as lists for the layout script
ECO_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)
$(ECO_DIR)/cones/cones.tcl: $(ECO_DIR)/cones/inputs.sha256
	python3 eco/cones.py --netlist $(ECO_DIR)/synth/$(TOP).v --layout build/final/$(TOP).v --top $(TOP) \
	  --lef $(ECO_LEFS) --registers eco/changed_registers.txt --prefix $(ECO) --out $@ \
	  --report $(ECO_DIR)/cones/cones.rpt

# Netlist edit, placement of the new cells and routing of the touched nets
$(ECO_DIR)/route/route.odb: $(ECO_DIR)/route/inputs.sha256
	$(ECO_ENV) ECO_START_DB=$(ECO_START_DB) ECO_START_CHAINS=$(ECO_START_CHAINS) ECO_START_SPEF=$(ECO_START_SPEF) \
	  ECO_CONES=$(ECO_DIR)/cones/cones.tcl \
	  $(TIME) $(PNR_RUN) eco/edit.tcl > $(ECO_DIR)/route/edit.log 2>&1
	@cat $(ECO_DIR)/route/runtime.txt

# Timing repair on the extracted routes, the flow's ECO stage in rounds
$(ECO_DIR)/eco/eco.odb: $(ECO_DIR)/eco/inputs.sha256
	rm -f $(ECO_DIR)/eco/eco.odb $(ECO_DIR)/eco/eco_*.log
	for round in $$(seq $(ECO_ROUNDS)); do \
	  $(ECO_ENV) ECO_ROUND=$$round $(TIME) $(PNR_RUN) flow/eco.tcl > $(ECO_DIR)/eco/eco_$$round.log 2>&1 || exit 1; \
	  grep -q "^eco: nothing to fix" $(ECO_DIR)/eco/eco_$$round.log && break; \
	done; \
	cat $(ECO_DIR)/eco/eco_*.log > $(ECO_DIR)/eco/eco.log
	$(ECO_ENV) $(PNR_RUN) eco/settle.tcl > $(ECO_DIR)/eco/settle.log 2>&1

# Fill, netlist and parasitics, the flow's final stage
$(ECO_DIR)/final/final.odb: $(ECO_DIR)/final/inputs.sha256
	$(ECO_ENV) $(TIME) $(PNR_RUN) flow/final.tcl > $(ECO_DIR)/final/final.log 2>&1
	@cat $(ECO_DIR)/final/runtime.txt

$(ECO_DIR)/gds/$(TOP).gds: $(ECO_DIR)/gds/inputs.sha256
	python3 flow/gds_merge.py --def $(ECO_DIR)/final/final.def --top $(TOP) --tech $(GDS_TECH) \
	  --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty '$(GDS_EMPTY)' --out $@ > $(ECO_DIR)/gds/gds.log 2>&1

# Hand-off views of release 1.1, by the flow's view scripts on the ECO's layout
ECO_VIEW_FILES := $(patsubst build/%,$(ECO_DIR)/%,$(VIEW_FILES))
ECO_VIEW_ARRIVALS := $(patsubst build/%,$(ECO_DIR)/%,$(VIEW_ARRIVALS))

eco1-views: $(ECO_VIEW_FILES)

$(ECO_DIR)/views/$(TOP).lef: $(ECO_DIR)/views/$(TOP)_func_slow.lib
$(ECO_DIR)/views/$(TOP)_%.lib: $(ECO_DIR)/views/inputs.sha256
	BACKEND_DIR=$(ECO_DIR) VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(PNR_RUN) flow/views.tcl > $(ECO_DIR)/views/views_$*.log 2>&1

$(ECO_DIR)/views/work/%_arrivals.txt: $(ECO_DIR)/views/inputs.sha256
	@mkdir -p $(@D)
	BACKEND_DIR=$(ECO_DIR) VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(PIN_THREADS) env $(VIEW_RUN) flow/handoff_arrivals.tcl > $(ECO_DIR)/views/work/arrivals_$*.log 2>&1

$(ECO_DIR)/views/constraints.txt: $(ECO_VIEW_ARRIVALS)
	python3 flow/handoff_sdc.py --top $(TOP) --modes $(VIEW_MODES) --work $(ECO_DIR)/views/work \
	  --out $(ECO_DIR)/views > $(ECO_DIR)/views/work/constraints.log 2>&1 \
	  || { cat $(ECO_DIR)/views/work/constraints.log; exit 1; }
	@cat $(ECO_DIR)/views/work/constraints.log

$(ECO_DIR)/views/$(TOP).gds: $(ECO_DIR)/gds/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@
$(ECO_DIR)/views/$(TOP).v $(ECO_DIR)/views/$(TOP)_slow.spef $(ECO_DIR)/views/$(TOP)_fast.spef: $(ECO_DIR)/views/%: \
  $(ECO_DIR)/final/final.odb
	@mkdir -p $(@D)
	cp $(ECO_DIR)/final/$* $@

$(ECO_DIR)/views/lane_skew.rpt: $(ECO_DIR)/final/final.odb scripts/measure_timing.tcl scripts/judge_timing.py
	@mkdir -p $(@D)
	$(CHECK_MAKE) check-lane-skew $(ECO_CHECK_VARS)
	cp $(ECO_DIR)/checks/lane_skew.rpt $@

# Lane windows of the ECO's layout at each corner
eco1-lanes: $(ECO_DIR)/views/lanes_slow.rpt $(ECO_DIR)/views/lanes_fast.rpt
$(ECO_DIR)/views/lanes_%.rpt: $(ECO_DIR)/final/final.odb flow/lanes.tcl
	@mkdir -p $(@D)
	BACKEND_DIR=$(ECO_DIR) VIEW_CORNER=$* $(VIEW_RUN) flow/lanes.tcl > $(ECO_DIR)/views/lanes_$*.log 2>&1

# Own checks on the ECO's layout, as make checks runs them on release 1.0's
# The starting utilization is the floorplan's, which the ECO shares.
ECO_CHECK_VARS = CHECK_DIR=$(ECO_DIR)/checks STAGE_DB=$(ECO_DIR)/final/final.odb CLOCK_DB=$(ECO_DIR)/final/final.odb \
  NETLIST=$(ECO_DIR)/final/$(TOP).v CHAIN_REPORT=$(ECO_DIR)/route/scan_chains.rpt HANDOFF_VIEWS=$(ECO_DIR)/views

eco1-checks:
	$(CHECK_MAKE) checks $(ECO_CHECK_VARS)

eco1-check-handoff:
	$(CHECK_MAKE) check-handoff $(ECO_CHECK_VARS)

# ECO netlist against the patched RTL
eco1-equiv:
	$(CHECK_MAKE) equiv EQUIV_DIR=$(shell readlink -f build)/$(ECO)/equiv EQUIV_NETLIST=$(ECO_DIR)/final/$(TOP).v \
	  RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_DIR)/synth

# Slack and router violations of the ECO against the open items
eco1-flow-gate:
	$(CHECK_MAKE) flow-gate FLOW_REPORT=$(ECO_DIR)/final/timing.rpt FLOW_ROUTE_REPORT=$(ECO_DIR)/route/timing.rpt \
	  FLOW_OWN_KEY=eco1_flow_slack

# Testbench on the patched sources
eco1-bench: $(ECO_SRC)/design.json
	$(CHECK_MAKE) bench SIM_DIR=$(ECO_DIR)/tb BENCH_CONFIG=$(ECO_SRC)/design.json

clean-eco:
	rm -rf $(ECO_DIR)

# The frozen check's exceptions for signoff/skardu_elf_eco1.toml, from the edit's record
# Paste the printed array into the configuration whenever the removed cells change.
eco1-except: $(ECO_DIR)/route/route.odb
	@awk '/^Removed cells/ { take = 1; next } take && /^$$/ { take = 0 } take { gsub(/\\/, "", $$1); print $$1 }' \
	  $(ECO_DIR)/route/eco_changes.rpt | sort | \
	  awk 'BEGIN { printf "except = [\"u_config.releases_q*\"" } { printf ",%s\"%s\"", (NR % 6 == 1 ? "\n  " : " "), $$1 } END { print "]" }'

# Picture of the new cells among the macros
ECO_PICTURE_CELLS = ^(eco1_|u_config\.releases_q|u_config\.answer_data_q|u_barrier\.release_valid_q)
eco1-picture: $(ECO_DIR)/final/final.odb eco/picture_def.py
	python3 eco/picture_def.py --def $(ECO_DIR)/final/final.def --keep '$(ECO_PICTURE_CELLS)' --out $(ECO_DIR)/final/picture.def
	PICTURE_DEF=$(ECO_DIR)/final/picture.def PICTURE_PNG=$(ECO_DIR)/final/eco1.png $(VIEW_RUN) flow/picture.tcl \
	  > $(ECO_DIR)/final/picture.log 2>&1
