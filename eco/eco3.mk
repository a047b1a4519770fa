# Receive front framing ECO (release 1.3), metal only, on the routed layout of release 1.2

FRAMING_DIR := build/eco3
FRAMING_SRC := $(FRAMING_DIR)/src
FRAMING_PATCHES := $(ECO_PATCHES) eco/rx_framing_rtl.patch eco/rx_framing_tb.patch
FRAMING_RTL_FILES := $(addprefix $(FRAMING_SRC)/,$(RTL_FILES))
FRAMING_START_DB := build/eco2/final/final.odb
FRAMING_START_NETLIST := build/eco2/final/$(TOP).v
# Layout tool settings for the ECO's route, kept with the other tool files
export ECO_ROUTE_HOOK := tools/eco_route.tcl

FRAMING_LIBERTY = $(wildcard $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_*.lib*))

.PHONY: eco3-src eco3-synth eco3 eco3-final eco3-gds eco3-views eco3-lanes eco3-paths eco3-checks eco3-check-handoff \
  eco3-equiv eco3-flow-gate eco3-bench eco3-picture eco3-find-bad clean-eco3

eco3-src: $(FRAMING_SRC)/design.json
eco3-synth: $(FRAMING_DIR)/synth/$(TOP).v
eco3: $(FRAMING_DIR)/eco/eco.odb
eco3-final: $(FRAMING_DIR)/final/final.odb
eco3-gds: $(FRAMING_DIR)/gds/$(TOP).gds

# Stage inputs, by content as in the flow
INPUTS_eco3/src := $(FRAMING_PATCHES) design.json $(RTL_FILES) \
  $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["bench"]["files"] + [d["model"]]))')
INPUTS_eco3/synth := $(FRAMING_SRC)/design.json $(FRAMING_RTL_FILES) $(TOOL_FILES) constraints/func.sdc eco/synth.sdc
INPUTS_eco3/find := $(FRAMING_START_NETLIST) eco/find_framing.py scripts/netlist.py
INPUTS_eco3/eco := $(FRAMING_DIR)/find/framing_nets.tcl $(FRAMING_START_DB) eco/framing_eco.tcl eco/framing_settings.tcl \
  $(ECO_ROUTE_HOOK) \
  $(BACKEND_SETTINGS) flow/settings/route.tcl flow/settings/final.tcl
INPUTS_eco3/final := $(FRAMING_DIR)/eco/eco.odb $(BACKEND_SETTINGS) flow/settings/route.tcl flow/settings/final.tcl \
  flow/final.tcl $(REPORT_HOOK)
INPUTS_eco3/gds := $(FRAMING_DIR)/final/final.odb flow/gds_merge.py
INPUTS_eco3/views := $(FRAMING_DIR)/final/final.odb $(BACKEND_SETTINGS) flow/settings/final.tcl flow/views.tcl \
  flow/handoff_arrivals.tcl flow/handoff_sdc.py constraints/shift.sdc

$(FRAMING_DIR)/synth/inputs.sha256: $(FRAMING_SRC)/design.json
$(FRAMING_DIR)/find/inputs.sha256: $(FRAMING_START_DB)
$(FRAMING_DIR)/eco/inputs.sha256: $(FRAMING_DIR)/find/framing_nets.tcl $(FRAMING_START_DB)
$(FRAMING_DIR)/final/inputs.sha256: $(FRAMING_DIR)/eco/eco.odb
$(FRAMING_DIR)/gds/inputs.sha256: $(FRAMING_DIR)/final/final.odb
$(FRAMING_DIR)/views/inputs.sha256: $(FRAMING_DIR)/final/final.odb

# Patched copy of the sources: release 1.2's (release 1.1's patches) and the framing patches
$(FRAMING_SRC)/design.json: $(FRAMING_DIR)/src/inputs.sha256
	rm -rf $(addprefix $(FRAMING_SRC)/,rtl tb model design.json)
	cp -r rtl tb model design.json $(FRAMING_SRC)/
	for patch in $(FRAMING_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(FRAMING_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; path = sys.argv[1]; prefix = sys.argv[2]; d = json.load(open(path)); \
	  d["files"] = [prefix + f for f in d["files"]]; d["model"] = prefix + d["model"]; \
	  d["bench"]["files"] = [prefix + f for f in d["bench"]["files"]]; \
	  json.dump(d, open(path, "w"), indent=2); open(path, "a").write("\n")' $@ $(FRAMING_SRC)/

# Synthesis of the patched RTL, as release 1.1's, for the sign-off's comparison and the proof
$(FRAMING_DIR)/synth/$(TOP).v: $(FRAMING_DIR)/synth/inputs.sha256
	cat constraints/func.sdc eco/synth.sdc > $(FRAMING_DIR)/synth/$(TOP).sdc
	RTL_FILES="$(FRAMING_RTL_FILES)" SYNTH_DIR=$(FRAMING_DIR)/synth SDC_FILE=$(FRAMING_DIR)/synth/$(TOP).sdc \
	  $(TIME) $(SYNTH_RUN) > $(FRAMING_DIR)/synth/synth.log 2>&1
	@cat $(FRAMING_DIR)/synth/runtime.txt

# Framing decision nets of each front, found on release 1.2's netlist and proved against both RTL lines
$(FRAMING_DIR)/find/framing_nets.tcl: $(FRAMING_DIR)/find/inputs.sha256
	python3 eco/find_framing.py --netlist $(FRAMING_START_NETLIST) --top $(TOP) --liberty $(FRAMING_LIBERTY) \
	  --out $@ --report $(FRAMING_DIR)/find/framing.rpt

# Spare reconnection and routing of the changed nets, every other wire held
$(FRAMING_DIR)/eco/eco.odb: $(FRAMING_DIR)/eco/inputs.sha256
	BACKEND_DIR=$(FRAMING_DIR) ECO_START_DB=$(FRAMING_START_DB) FRAMING_NETS=$(FRAMING_DIR)/find/framing_nets.tcl \
	  $(TIME) $(PNR_RUN) eco/framing_eco.tcl > $(FRAMING_DIR)/eco/framing.log 2>&1 \
	  || { tail -5 $(FRAMING_DIR)/eco/framing.log; exit 1; }
	@grep "^eco framing:" $(FRAMING_DIR)/eco/framing.log
	@cat $(FRAMING_DIR)/eco/runtime.txt

# Netlist and parasitics, the flow's final stage
# The rows are full from release 1.2, so the final stage's fill adds nothing.
$(FRAMING_DIR)/final/final.odb: $(FRAMING_DIR)/final/inputs.sha256
	BACKEND_DIR=$(FRAMING_DIR) $(TIME) $(PNR_RUN) flow/final.tcl > $(FRAMING_DIR)/final/final.log 2>&1
	@cat $(FRAMING_DIR)/final/runtime.txt

$(FRAMING_DIR)/gds/$(TOP).gds: $(FRAMING_DIR)/gds/inputs.sha256
	python3 flow/gds_merge.py --def $(FRAMING_DIR)/final/final.def --top $(TOP) --tech $(GDS_TECH) \
	  --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty '$(GDS_EMPTY)' --out $@ > $(FRAMING_DIR)/gds/gds.log 2>&1

# Hand-off views of release 1.3, by the flow's view scripts on the ECO's layout
FRAMING_VIEW_FILES := $(patsubst build/%,$(FRAMING_DIR)/%,$(VIEW_FILES))
FRAMING_VIEW_ARRIVALS := $(patsubst build/%,$(FRAMING_DIR)/%,$(VIEW_ARRIVALS))

eco3-views: $(FRAMING_VIEW_FILES)

$(FRAMING_DIR)/views/$(TOP).lef: $(FRAMING_DIR)/views/$(TOP)_func_slow.lib
$(FRAMING_DIR)/views/$(TOP)_%.lib: $(FRAMING_DIR)/views/inputs.sha256
	BACKEND_DIR=$(FRAMING_DIR) VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(PNR_RUN) flow/views.tcl > $(FRAMING_DIR)/views/views_$*.log 2>&1

$(FRAMING_DIR)/views/work/%_arrivals.txt: $(FRAMING_DIR)/views/inputs.sha256
	@mkdir -p $(@D)
	BACKEND_DIR=$(FRAMING_DIR) VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(PIN_THREADS) env $(VIEW_RUN) flow/handoff_arrivals.tcl > $(FRAMING_DIR)/views/work/arrivals_$*.log 2>&1

$(FRAMING_DIR)/views/constraints.txt: $(FRAMING_VIEW_ARRIVALS)
	python3 flow/handoff_sdc.py --top $(TOP) --modes $(VIEW_MODES) --work $(FRAMING_DIR)/views/work \
	  --out $(FRAMING_DIR)/views > $(FRAMING_DIR)/views/work/constraints.log 2>&1 \
	  || { cat $(FRAMING_DIR)/views/work/constraints.log; exit 1; }
	@cat $(FRAMING_DIR)/views/work/constraints.log

$(FRAMING_DIR)/views/$(TOP).gds: $(FRAMING_DIR)/gds/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@
$(FRAMING_DIR)/views/$(TOP).v $(FRAMING_DIR)/views/$(TOP)_slow.spef $(FRAMING_DIR)/views/$(TOP)_fast.spef: \
  $(FRAMING_DIR)/views/%: $(FRAMING_DIR)/final/final.odb
	@mkdir -p $(@D)
	cp $(FRAMING_DIR)/final/$* $@

$(FRAMING_DIR)/views/lane_skew.rpt: $(FRAMING_DIR)/final/final.odb scripts/measure_timing.tcl scripts/judge_timing.py
	@mkdir -p $(@D)
	$(CHECK_MAKE) check-lane-skew $(FRAMING_CHECK_VARS)
	cp $(FRAMING_DIR)/checks/lane_skew.rpt $@

# Lane windows of the ECO's layout at each corner
eco3-lanes: $(FRAMING_DIR)/views/lanes_slow.rpt $(FRAMING_DIR)/views/lanes_fast.rpt
$(FRAMING_DIR)/views/lanes_%.rpt: $(FRAMING_DIR)/final/final.odb flow/lanes.tcl
	@mkdir -p $(@D)
	BACKEND_DIR=$(FRAMING_DIR) VIEW_CORNER=$* $(VIEW_RUN) flow/lanes.tcl > $(FRAMING_DIR)/views/lanes_$*.log 2>&1

# Setup at SS and hold at FF through each front's changed decision, and through the same decision in release 1.2
FRAMING_PATH_NETS := u_die_rx_a.framing_open_eco u_die_rx_b.framing_open_eco
eco3-paths: $(FRAMING_DIR)/final/final.odb $(FRAMING_DIR)/find/framing_nets.tcl eco/framing_paths.tcl
	@mkdir -p $(FRAMING_DIR)/paths
	for corner in slow fast; do \
	  BACKEND_DIR=$(FRAMING_DIR) PATH_DIR=$(FRAMING_DIR)/paths VIEW_CORNER=$$corner PATH_NETS="$(FRAMING_PATH_NETS)" \
	    $(PNR_RUN) eco/framing_paths.tcl > $(FRAMING_DIR)/paths/eco3_$$corner.log 2>&1 || exit 1; \
	  BACKEND_DIR=$(SPARE_DIR) PATH_DIR=$(FRAMING_DIR)/paths/eco2 VIEW_CORNER=$$corner \
	    PATH_NETS="$$(awk '/^  \{/ { print $$3 }' $(FRAMING_DIR)/find/framing_nets.tcl)" \
	    $(PNR_RUN) eco/framing_paths.tcl > $(FRAMING_DIR)/paths/eco2_$$corner.log 2>&1 || exit 1; \
	done
	@cat $(FRAMING_DIR)/paths/eco2/framing_paths_*.rpt $(FRAMING_DIR)/paths/framing_paths_*.rpt

# Own checks on the ECO's layout
# The scan chains are release 1.1's, which neither ECO changes.
FRAMING_CHECK_VARS = CHECK_DIR=$(FRAMING_DIR)/checks STAGE_DB=$(FRAMING_DIR)/final/final.odb \
  CLOCK_DB=$(FRAMING_DIR)/final/final.odb NETLIST=$(FRAMING_DIR)/final/$(TOP).v \
  CHAIN_REPORT=build/eco1/route/scan_chains.rpt HANDOFF_VIEWS=$(FRAMING_DIR)/views

eco3-checks:
	@failed=""; \
	$(CHECK_MAKE) checks $(FRAMING_CHECK_VARS) || failed="$$failed checks"; \
	$(CHECK_MAKE) check-spares SPARE_DB=$(FRAMING_DIR)/final/final.odb SPARE_USED=eco/framing_spares.tcl \
	  || failed="$$failed check-spares"; \
	if [ -n "$$failed" ]; then echo "eco3-checks failed:$$failed"; exit 1; fi

eco3-check-handoff:
	$(CHECK_MAKE) check-handoff $(FRAMING_CHECK_VARS)

# ECO netlist against release 1.3's patched RTL
eco3-equiv: $(FRAMING_DIR)/synth/$(TOP).v
	$(CHECK_MAKE) equiv EQUIV_DIR=$(shell readlink -f build)/eco3/equiv EQUIV_NETLIST=$(FRAMING_DIR)/final/$(TOP).v \
	  RTL_FILES="$(FRAMING_RTL_FILES)" SYNTH_DIR=$(FRAMING_DIR)/synth

# Slack and router violations of the ECO against the open items
eco3-flow-gate:
	$(CHECK_MAKE) flow-gate FLOW_REPORT=$(FRAMING_DIR)/final/timing.rpt FLOW_ROUTE_REPORT=$(FRAMING_DIR)/eco/timing.rpt \
	  FLOW_OWN_KEY=eco3_flow_slack

# Testbench on the patched sources
eco3-bench: $(FRAMING_SRC)/design.json
	$(CHECK_MAKE) bench SIM_DIR=$(FRAMING_DIR)/tb BENCH_CONFIG=$(FRAMING_SRC)/design.json

clean-eco3:
	rm -rf $(FRAMING_DIR)

# Picture of the changed wires and the used spares over the layout
eco3-picture: $(FRAMING_DIR)/final/final.odb eco/picture_def.py
	python3 eco/picture_def.py --def $(FRAMING_DIR)/final/final.def --keep '^spare_rx[ab]_mux0$$' --no-supply-pins \
	  --nets $$(sed -n 's/^  \([^ ]*\) [0-9.]* [0-9.]*$$/\1/p' $(FRAMING_DIR)/eco/eco_changes.rpt) \
	  --out $(FRAMING_DIR)/final/picture.def
	PICTURE_DEF=$(FRAMING_DIR)/final/picture.def PICTURE_PNG=$(FRAMING_DIR)/final/eco3.png $(VIEW_RUN) flow/picture.tcl \
	  > $(FRAMING_DIR)/final/picture.log 2>&1

# Bad input of the net finder: release 1.3's own netlist, whose decision no longer equals release 1.2's line
eco3-find-bad: $(FRAMING_DIR)/final/final.odb
	@mkdir -p $(FRAMING_DIR)/find/bad
	@if python3 eco/find_framing.py --netlist $(FRAMING_DIR)/final/$(TOP).v --top $(TOP) --liberty $(FRAMING_LIBERTY) \
	  --out $(FRAMING_DIR)/find/bad/framing_nets.tcl --report $(FRAMING_DIR)/find/bad/framing.rpt \
	  > $(FRAMING_DIR)/find/bad/find.log 2>&1; then \
	  echo "eco3-find-bad: the finder passed on release 1.3's netlist"; exit 1; \
	else tail -n 1 $(FRAMING_DIR)/find/bad/find.log; echo "eco3-find-bad: the finder failed as expected"; fi
