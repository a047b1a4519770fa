# Back-end stages

cts: build/cts/cts.odb
route: build/route/route.odb
spares: build/spares/spares.odb
eco: build/eco/eco.odb
final: build/final/final.odb
lanes: build/views/lanes_slow.rpt build/views/lanes_fast.rpt
gds: build/gds/$(TOP).gds
route-picture: build/route/route.png

.PHONY: spares spares-plan views lanes gds route-picture clean-backend

# Timer settings of the layout tool that the final stage sources before its reports
# They reach only the reports, so only the final stages read them.
export REPORT_HOOK := tools/report.tcl

# Stage inputs
BACKEND_SETTINGS := $(SETTINGS) flow/settings/place.tcl flow/settings/cts.tcl flow/corners.tcl
INPUTS_cts := build/place/place.odb $(BACKEND_SETTINGS) flow/cts.tcl
INPUTS_route := build/cts/cts.odb $(BACKEND_SETTINGS) flow/settings/route.tcl flow/route.tcl
SPARE_FILES := flow/spares.tcl flow/settings/spares.tcl flow/spare_groups.tcl
INPUTS_spares := build/route/route.odb $(BACKEND_SETTINGS) flow/settings/route.tcl flow/settings/final.tcl $(SPARE_FILES)
INPUTS_eco := build/spares/spares.odb $(BACKEND_SETTINGS) flow/settings/route.tcl flow/eco.tcl
INPUTS_final := build/eco/eco.odb $(BACKEND_SETTINGS) flow/settings/route.tcl flow/settings/final.tcl \
  flow/final.tcl $(REPORT_HOOK)
INPUTS_views := build/final/final.odb $(BACKEND_SETTINGS) flow/settings/final.tcl flow/views.tcl \
  flow/handoff_arrivals.tcl flow/handoff_sdc.py constraints/shift.sdc

# Hand-off views
VIEW_MODES := func shift
VIEW_CORNERS := slow fast
VIEW_MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),build/views/$(TOP)_$(mode)_$(corner).lib))
VIEW_ARRIVALS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),build/views/work/$(mode)_$(corner)_arrivals.txt))
VIEW_FILES := build/views/$(TOP).gds build/views/$(TOP).lef build/views/$(TOP).v \
  $(foreach corner,$(VIEW_CORNERS),build/views/$(TOP)_$(corner).spef) $(VIEW_MODELS) \
  build/views/constraints.txt build/views/lane_skew.rpt

views: $(VIEW_FILES)

# The merge reads the platform's views directly
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_EMPTY := fakeram.*
INPUTS_gds := build/final/final.odb flow/gds_merge.py

build/cts/inputs.sha256: build/place/place.odb
build/route/inputs.sha256: build/cts/cts.odb
build/spares/inputs.sha256: build/route/route.odb
build/eco/inputs.sha256: build/spares/spares.odb
build/final/inputs.sha256: build/eco/eco.odb
build/views/inputs.sha256: build/final/final.odb
build/gds/inputs.sha256: build/final/final.odb

# Clock trees with timing repair at both corners
build/cts/cts.odb: build/cts/inputs.sha256
	$(TIME) $(PNR_RUN) flow/cts.tcl > build/cts/cts.log 2>&1
	@cat build/cts/runtime.txt

# Global and detailed routing, stopped on overflow
build/route/route.odb: build/route/inputs.sha256
	$(TIME) $(PNR_RUN) flow/route.tcl > build/route/route.log 2>&1
	@cat build/route/runtime.txt

# Spare cell groups in free sites, their tie nets routed
build/spares/spares.odb: build/spares/inputs.sha256
	$(TIME) $(PNR_RUN) flow/spares.tcl > build/spares/spares.log 2>&1
	@cat build/spares/runtime.txt

# Plan of the spare groups from the routed layout
# Commit the written flow/spare_groups.tcl whenever the layout before the spares or the plan's settings change.
spares-plan: build/route/route.odb flow/plan_spares.py flow/settings/spares.tcl
	@mkdir -p build/spares_plan
	python3 flow/plan_spares.py --def build/route/route.def --lef $(CELL_LEFS) \
	  --area-per-group $$(sed -n 's/^set spare_area_per_group //p' flow/settings/spares.tcl) \
	  --least-area $$(sed -n 's/^set spare_least_area //p' flow/settings/spares.tcl) \
	  --out flow/spare_groups.tcl --report build/spares_plan/groups.rpt

# Last timing repair on the extracted routes, a copy where nothing misses
# A round that leaves ends short after routing again is followed by another, up to ECO_ROUNDS
ECO_ROUNDS = 3
build/eco/eco.odb: build/eco/inputs.sha256
	rm -f build/eco/eco.odb build/eco/eco_*.log
	for round in $$(seq $(ECO_ROUNDS)); do \
	  ECO_ROUND=$$round $(TIME) $(PNR_RUN) flow/eco.tcl > build/eco/eco_$$round.log 2>&1 || exit 1; \
	  grep -q "^eco: nothing to fix" build/eco/eco_$$round.log && break; \
	done; \
	cat build/eco/eco_*.log > build/eco/eco.log
	@cat build/eco/runtime.txt

# Fillers, netlist and parasitics
build/final/final.odb: build/final/inputs.sha256
	$(TIME) $(PNR_RUN) flow/final.tcl > build/final/final.log 2>&1
	@cat build/final/runtime.txt

# One timing model a mode and corner, each in a session of its own, and the abstract
# The stem is the mode and the corner, such as func_slow.
build/views/$(TOP).lef: build/views/$(TOP)_func_slow.lib
build/views/$(TOP)_%.lib: build/views/inputs.sha256
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(PNR_RUN) flow/views.tcl > build/views/views_$*.log 2>&1

# Reference registers of the port budgets, timed by the open timer as sign-off times them
# The timer is pinned here, since the tool include pins only the layout tool.
build/views/work/%_arrivals.txt: build/views/inputs.sha256
	@mkdir -p $(@D)
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(PIN_THREADS) env $(VIEW_RUN) flow/handoff_arrivals.tcl > build/views/work/arrivals_$*.log 2>&1

# Constraints in plain SDC, one file a mode where one reference register serves both corners
build/views/constraints.txt: $(VIEW_ARRIVALS)
	python3 flow/handoff_sdc.py --top $(TOP) --modes $(VIEW_MODES) --work build/views/work --out build/views \
	  > build/views/work/constraints.log 2>&1 || { cat build/views/work/constraints.log; exit 1; }
	@cat build/views/work/constraints.log

# Layout, netlist and parasitics as the final stage wrote them
build/views/$(TOP).gds: build/gds/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@
build/views/$(TOP).v build/views/$(TOP)_slow.spef build/views/$(TOP)_fast.spef: build/views/%: build/final/final.odb
	@mkdir -p $(@D)
	cp build/final/$* $@

# Per-lane skew of both die ports
build/views/lane_skew.rpt: build/final/final.odb scripts/measure_timing.tcl scripts/judge_timing.py
	@mkdir -p $(@D)
	$(CHECK_MAKE) check-lane-skew
	cp $(CHECK_DIR)/lane_skew.rpt $@

# Lane windows at each corner, timed by the open timer
build/views/lanes_%.rpt: build/final/final.odb flow/lanes.tcl
	@mkdir -p $(@D)
	VIEW_CORNER=$* $(VIEW_RUN) flow/lanes.tcl > build/views/lanes_$*.log 2>&1

# Stream of the final layout with the cells' layouts
build/gds/$(TOP).gds: build/gds/inputs.sha256
	python3 flow/gds_merge.py --def build/final/final.def --top $(TOP) --tech $(GDS_TECH) \
	  --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty '$(GDS_EMPTY)' --out $@ > build/gds/gds.log 2>&1

# Picture of the routed block
build/route/route.png: build/route/route.odb flow/route_picture.tcl
	PICTURE_DEF=build/route/route.def PICTURE_PNG=$@ $(VIEW_RUN) flow/route_picture.tcl > build/route/picture.log 2>&1

clean-backend:
	rm -rf build/cts build/route build/spares build/eco build/final build/views build/gds
