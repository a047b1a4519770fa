# Project checks beside sign-off

include tools/checks_tools.mk

CHECK_DIR = build/checks
RUN_CHECK = scripts/run_check.sh
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
PYTHON = python3 -B

# Kit views for the netlist simulations and the chain trace
KIT_CELLS = $(PLATFORM_DIR)/verilog/stdcell
RVT_MODELS = $(KIT_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v $(KIT_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(KIT_CELLS)/asap7sc7p5t_OA_RVT_TT_201020.v $(KIT_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
CELL_MODELS = $(RVT_MODELS) $(KIT_CELLS)/empty.v
MACRO_MODELS = model/fakeram_256x64.sv
CELL_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)

# Inputs: the latest stage that exists
latest = $(firstword $(wildcard $(1)))
START_DB = build/floorplan/floorplan.odb
STAGE_DB = $(call latest,build/final/final.odb build/route/route.odb build/cts/cts.odb build/place/place.odb)
CLOCK_DB = $(call latest,build/final/final.odb build/route/route.odb build/cts/cts.odb)
NETLIST = $(call latest,build/final/$(TOP).v build/route/$(TOP).v build/place/$(TOP).v)
CHAIN_REPORT = build/place/scan_chains.rpt
CLOCK_TABLES = $(CHECK_DIR)/timing/$(basename $(notdir $(CLOCK_DB)))
MEASURE = $(CHECK_MAKE) clock-tables CLOCK_DB=$(CLOCK_DB) CHECK_DIR=$(CHECK_DIR)

# Settings that the bad inputs change
# A reset of 3 cycles is the shortest that the interface allows.
RESET_CYCLES = 3
RESET_SECONDS = 1200
UTILIZATION = 62.0
SLVT_LIMIT = 35
CLOCK_TREE_LIMITS = --skew-limit 60 --insertion-limit 380
RECEIVE_TARGET = --target 200 --tolerance 25
LANE_WINDOWS = --receive-window 70 --transmit-window 60
LAYOUT_COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)$(shell git diff --quiet HEAD -- 2>/dev/null || echo ", with uncommitted changes")

CHECKS = check-utilization check-vt-mix check-scan-shift check-reset-x check-clock-tree check-receive-clocks \
  check-lane-skew check-spares

.PHONY: checks checks-list checks-bad checks-bad-inputs clock-tables flow-gate lane-gate check-handoff handoff-tables $(CHECKS)

# Every check, then the misses for the pending list
checks:
	@failed=""; \
	for check in $(CHECKS); do \
	  $(CHECK_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	mkdir -p $(CHECK_DIR)/misses; \
	cat $(CHECK_DIR)/misses/*.txt > $(CHECK_DIR)/pending.txt 2>/dev/null; \
	$(CHECK_MAKE) checks-list; \
	if [ -n "$$failed" ]; then \
	  echo "checks failed:$$failed"; \
	  echo "misses for signoff/pending in $(CHECK_DIR)/pending.txt:"; cat $(CHECK_DIR)/pending.txt; \
	  exit 1; \
	fi; \
	echo "checks: all passed"

checks-list:
	@echo "check-utilization     starting utilization of cells and macros, from the floorplan database"
	@echo "check-vt-mix          SLVT share of logic cells, from the latest stage database"
	@echo "check-scan-shift      a pattern shifted through every scan chain of the latest netlist"
	@echo "check-reset-x         control outputs known after reset, four-state, from unknown"
	@echo "check-clock-tree      core_clk skew and insertion delay at SS and FF"
	@echo "check-receive-clocks  rxa_clk and rxb_clk insertion delay against 200 ps"
	@echo "check-lane-skew       per-lane skew of both die ports at SS and FF (hand-off report)"
	@echo "check-spares          spare groups of the final layout against their plan, tied and unused"
	@echo "check-handoff         hand-off views: pins, names and port slacks against the flat block (make signoff)"
	@echo "flat timing across a hierarchy: not applicable, skardu_elf is one flat level with no hardened block"

# Starting utilization
check-utilization:
	@$(RUN_CHECK) utilization utilization $(CHECK_DIR)/utilization.rpt 600 \
	  "CHECK_START_DB=$(START_DB) CHECK_REPORT=$(CHECK_DIR)/utilization.rpt CHECK_UTILIZATION=$(UTILIZATION) \
	   CHECK_THREADS=$(CHECK_THREADS) $(CHECK_PNR_RUN) scripts/check_utilization.tcl"

# Threshold voltage mix
check-vt-mix:
	@$(RUN_CHECK) vt-mix slvt_share $(CHECK_DIR)/vt_mix.rpt 600 \
	  "CHECK_DB=$(STAGE_DB) CHECK_REPORT=$(CHECK_DIR)/vt_mix.rpt CHECK_SLVT_LIMIT=$(SLVT_LIMIT) \
	   CHECK_THREADS=$(CHECK_THREADS) $(CHECK_PNR_RUN) scripts/check_vt_mix.tcl"

# Scan shift through every chain
SCAN_DIR = $(CHECK_DIR)/scan_shift
SCAN_SIM = $(call check_sim,scan_shift_tb,scripts/scan_shift_tb.sv $(NETLIST) $(SCAN_DIR)/vt_cells.v $(MACRO_MODELS),$(CELL_MODELS),+chains=$(SCAN_DIR)/chains.txt +report=$(CHECK_DIR)/scan_shift.rpt,$(SCAN_DIR)/cache)

check-scan-shift:
	@mkdir -p $(SCAN_DIR)
	@$(RUN_CHECK) scan-shift scan_shift $(CHECK_DIR)/scan_shift.rpt 1800 \
	  "test -f '$(NETLIST)' || { echo 'scan shift: FAIL no netlist'; exit 1; }" \
	  "$(PYTHON) scripts/scan_chains.py --report $(CHAIN_REPORT) --netlist $(NETLIST) --top $(TOP) \
	   --lef $(CELL_LEFS) --out $(SCAN_DIR)/chains.txt --verdict $(CHECK_DIR)/scan_shift.rpt" \
	  "$(PYTHON) scripts/vt_models.py --netlist $(NETLIST) --kit $(RVT_MODELS) --out $(SCAN_DIR)/vt_cells.v" \
	  "$(SCAN_SIM)"

# Control outputs after reset from unknown
RESET_DIR = $(CHECK_DIR)/reset_x
RESET_SIM = $(call check_sim,reset_x_tb,scripts/reset_x_tb.sv $(NETLIST) $(RESET_DIR)/vt_cells.v $(MACRO_MODELS),$(CELL_MODELS),+reset_cycles=$(RESET_CYCLES) +report=$(CHECK_DIR)/reset_x.rpt,$(RESET_DIR)/cache)

check-reset-x:
	@mkdir -p $(RESET_DIR)
	@$(RUN_CHECK) reset-x reset_x $(CHECK_DIR)/reset_x.rpt $(RESET_SECONDS) \
	  "test -f '$(NETLIST)' || { echo 'reset x: FAIL no netlist'; exit 1; }" \
	  "echo 'reset x: netlist $(NETLIST)'" \
	  "$(PYTHON) scripts/vt_models.py --netlist $(NETLIST) --kit $(RVT_MODELS) --out $(RESET_DIR)/vt_cells.v" \
	  "$(RESET_SIM)"

# Clock and lane timing of the clock tree database, once for each corner
ifeq ($(CLOCK_DB),)
clock-tables:
	@echo "measure: FAIL no clock tree database in build/final, build/route or build/cts"
	@exit 1
else
clock-tables: $(CLOCK_TABLES)/timing_ss.txt $(CLOCK_TABLES)/timing_ff.txt

$(CLOCK_TABLES)/timing_%.txt: $(CLOCK_DB) scripts/measure_timing.tcl scripts/check_views.tcl $(SDC_FILE)
	@mkdir -p $(@D)
	CHECK_CORNER=$* CHECK_DB=$(CLOCK_DB) CHECK_TABLE=$@ CHECK_THREADS=$(CHECK_THREADS) \
	  $(CHECK_PNR_RUN) scripts/measure_timing.tcl
endif

check-clock-tree:
	@$(RUN_CHECK) clock-tree core_clock_tree $(CHECK_DIR)/clock_tree.rpt 1800 \
	  "$(MEASURE)" \
	  "$(PYTHON) scripts/judge_timing.py clock-tree $(CLOCK_TREE_LIMITS) --tables $(CLOCK_TABLES) \
	   --report $(CHECK_DIR)/clock_tree.rpt"

check-receive-clocks:
	@$(RUN_CHECK) receive-clocks receive_clock_insertion $(CHECK_DIR)/receive_clocks.rpt 1800 \
	  "$(MEASURE)" \
	  "$(PYTHON) scripts/judge_timing.py receive-clocks $(RECEIVE_TARGET) --tables $(CLOCK_TABLES) \
	   --report $(CHECK_DIR)/receive_clocks.rpt"

check-lane-skew:
	@$(RUN_CHECK) lane-skew lane_skew $(CHECK_DIR)/lane_skew.rpt 1800 \
	  "$(MEASURE)" \
	  "$(PYTHON) scripts/judge_timing.py lane-skew $(LANE_WINDOWS) --commit '$(LAYOUT_COMMIT)' --tables $(CLOCK_TABLES) \
	   --report $(CHECK_DIR)/lane_skew.rpt"

# Hand-off views against the flat block
# Every session reads the views folder and the kit alone, and the project's SDC as the reference.
# The model may be optimistic by 2 ps, the error of its tables' interpolation; its pessimism is
# bounded by its clock insertion spread in the judge.
HANDOFF_VIEWS = build/views
HANDOFF_DIR = $(CHECK_DIR)/handoff
HANDOFF_REPORT = $(CHECK_DIR)/handoff.rpt
HANDOFF_TOLERANCE = --sdc-tolerance 0.5 --model-tolerance 2
HANDOFF_JOBS = 3
HANDOFF_KINDS = handoff project wrapper
HANDOFF_TABLES = $(foreach kind,$(HANDOFF_KINDS),$(foreach mode,func shift,$(foreach corner,slow fast,\
  $(HANDOFF_DIR)/$(kind)_$(mode)_$(corner).txt)))
CHECK_VIEW_RUN = $(CHECK_PIN) env $(VIEW_RUN)

check-handoff:
	@$(RUN_CHECK) handoff handoff $(HANDOFF_REPORT) 3600 \
	  "rm -rf $(HANDOFF_DIR)" \
	  "$(PYTHON) scripts/handoff.py structure --views $(HANDOFF_VIEWS) --top $(TOP) --report $(HANDOFF_REPORT)" \
	  "$(PYTHON) scripts/handoff.py wrapper --views $(HANDOFF_VIEWS) --top $(TOP) --out $(HANDOFF_DIR) \
	   --report $(HANDOFF_REPORT)" \
	  "$(CHECK_MAKE) -j $(HANDOFF_JOBS) handoff-tables HANDOFF_VIEWS=$(HANDOFF_VIEWS) HANDOFF_DIR=$(HANDOFF_DIR)" \
	  "$(PYTHON) scripts/handoff.py judge --views $(HANDOFF_VIEWS) --tables $(HANDOFF_DIR) $(HANDOFF_TOLERANCE) \
	   --report $(HANDOFF_REPORT)"

handoff-tables: $(HANDOFF_TABLES)

# The stem is the kind of run, the mode and the corner, such as handoff_func_slow
$(HANDOFF_DIR)/%.txt:
	@mkdir -p $(@D)
	@set -- $(subst _, ,$*); kind=$$1; mode=$$2; corner=$$3; \
	case $$kind in \
	  project) design=flat; sdc=constraints/$$mode.sdc ;; \
	  handoff) design=flat; sdc=$(HANDOFF_VIEWS)/$$(awk -v m=$$mode -v c=$$corner '$$1 == m && $$2 == c { print $$3 }' $(HANDOFF_VIEWS)/constraints.txt) ;; \
	  wrapper) design=wrapper; sdc=$(HANDOFF_DIR)/wrapper_$${mode}_$$corner.sdc ;; \
	esac; \
	echo "handoff: $$kind $$mode $$corner started"; \
	CHECK_VIEWS=$(HANDOFF_VIEWS) CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_DESIGN=$$design CHECK_SDC=$$sdc \
	  CHECK_TABLE=$@ CHECK_WRAPPER_DIR=$(HANDOFF_DIR) CHECK_THREADS=1 \
	  $(CHECK_VIEW_RUN) scripts/check_handoff_timing.tcl > $(HANDOFF_DIR)/$*.log 2>&1 \
	  || { echo "handoff: FAIL $$kind $$mode $$corner session, see $(HANDOFF_DIR)/$*.log"; \
	       echo "FAIL handoff: $$kind $$mode $$corner session stopped: $$(grep -v STA-1212 $(HANDOFF_DIR)/$*.log \
	         | grep -m 1 -E '^(\[(WARNING|ERROR) |Error)')" >> $(HANDOFF_REPORT); exit 1; }; \
	echo "handoff: $$kind $$mode $$corner done"

# Routed flow results against the open items
FLOW_REPORT =
FLOW_ROUTE_REPORT = build/route/timing.rpt
FLOW_PENDING = signoff/pending
FLOW_OWN_KEY =

flow-gate:
	@$(PYTHON) scripts/flow_gate.py $(if $(FLOW_REPORT),--report $(FLOW_REPORT)) \
	  --route-report $(FLOW_ROUTE_REPORT) --pending $(FLOW_PENDING) $(if $(FLOW_OWN_KEY),--own-key $(FLOW_OWN_KEY))

# Lane windows of the final layout against the open items
LANE_LOGS = build/views
LANE_LAYOUT = build/final/final.odb
LANE_PENDING = signoff/pending

lane-gate:
	@$(PYTHON) scripts/lane_gate.py --logs $(LANE_LOGS) $(if $(LANE_LAYOUT),--layout $(LANE_LAYOUT)) \
	  --pending $(LANE_PENDING)

# Bad inputs
# Each check must be seen to fail on an input that breaks its target, and the timing judges to pass
# on a good case. The scan inputs are made from the current chain report and netlist.
BAD_DIR = $(CHECK_DIR)/bad
TABLE_CASE = MEASURE=true CLOCK_TABLES

# $(call expect,pass or fail,LABEL,TARGET AND SETTINGS)
expect = if $(CHECK_MAKE) $(3) CHECK_DIR=$(BAD_DIR)/$(2) > $(BAD_DIR)/$(2).out 2>&1; then result=pass; else result=fail; fi; \
  if [ $$result = $(1) ]; then echo "checks-bad: $(2): $$result as expected"; \
  else echo "checks-bad: $(2): $$result, $(1) expected (see $(BAD_DIR)/$(2).out)"; wrong=$$((wrong + 1)); fi

checks-bad-inputs:
	@mkdir -p $(BAD_DIR)
	@test -f '$(CHAIN_REPORT)' && test -f '$(NETLIST)' || { echo "checks-bad: no chain report or netlist"; exit 1; }
	awk -f tests/cases/bad/scan_chain_length.awk $(CHAIN_REPORT) > $(BAD_DIR)/scan_chains_long.rpt
	awk -f tests/cases/bad/scan_enable_tied.awk $(NETLIST) > $(BAD_DIR)/netlist_enable_tied.v
	@if cmp -s $(NETLIST) $(BAD_DIR)/netlist_enable_tied.v; then echo "checks-bad: no scan flop to edit"; exit 1; fi
	@test -f $(HANDOFF_VIEWS)/constraints.txt || { echo "checks-bad: no hand-off views"; exit 1; }
	@for case in lef lib sdc; do \
	  rm -rf $(BAD_DIR)/views_$$case; mkdir -p $(BAD_DIR)/views_$$case; \
	  for file in $(HANDOFF_VIEWS)/*; do ln -s $$(realpath $$file) $(BAD_DIR)/views_$$case/; done; \
	done
	rm $(BAD_DIR)/views_lef/$(TOP).lef
	awk -f tests/cases/bad/handoff_lef_pin.awk $(HANDOFF_VIEWS)/$(TOP).lef > $(BAD_DIR)/views_lef/$(TOP).lef
	rm $(BAD_DIR)/views_lib/$(TOP)_func_fast.lib
	awk -f tests/cases/bad/handoff_lib_pin.awk $(HANDOFF_VIEWS)/$(TOP)_func_fast.lib > $(BAD_DIR)/views_lib/$(TOP)_func_fast.lib
	@for sdc in $$(awk '{ print $$3 }' $(HANDOFF_VIEWS)/constraints.txt | sort -u); do \
	  rm $(BAD_DIR)/views_sdc/$$sdc; \
	  awk -f tests/cases/bad/handoff_sdc_name.awk $(HANDOFF_VIEWS)/$$sdc > $(BAD_DIR)/views_sdc/$$sdc; \
	done
	@for case in lef/$(TOP).lef lib/$(TOP)_func_fast.lib sdc/$$(awk 'NR == 1 { print $$3 }' $(HANDOFF_VIEWS)/constraints.txt); do \
	  if cmp -s $(HANDOFF_VIEWS)/$${case#*/} $(BAD_DIR)/views_$$case; then echo "checks-bad: nothing to edit in $$case"; exit 1; fi; \
	done

checks-bad: checks-bad-inputs
	@wrong=0; \
	$(call expect,fail,utilization-target,check-utilization UTILIZATION=70); \
	$(call expect,fail,utilization-missing,check-utilization START_DB=tests/cases/bad/missing.odb); \
	$(call expect,fail,vt-mix-limit,check-vt-mix SLVT_LIMIT=1); \
	$(call expect,fail,scan-chain-length,check-scan-shift CHAIN_REPORT=$(BAD_DIR)/scan_chains_long.rpt); \
	$(call expect,fail,scan-enable-tied,check-scan-shift NETLIST=$(BAD_DIR)/netlist_enable_tied.v); \
	$(call expect,fail,reset-x-no-reset,check-reset-x RESET_CYCLES=0); \
	$(call expect,fail,reset-x-time-out,check-reset-x RESET_SECONDS=2); \
	$(call expect,pass,clock-tree-case,check-clock-tree $(TABLE_CASE)=tests/cases/timing); \
	$(call expect,fail,clock-tree-skew,check-clock-tree $(TABLE_CASE)=tests/cases/bad/timing_skew); \
	$(call expect,fail,clock-tree-truncated,check-clock-tree $(TABLE_CASE)=tests/cases/bad/timing_truncated); \
	$(call expect,pass,receive-clocks-case,check-receive-clocks $(TABLE_CASE)=tests/cases/timing); \
	$(call expect,fail,receive-clocks-late,check-receive-clocks $(TABLE_CASE)=tests/cases/bad/timing_receive); \
	$(call expect,pass,lane-skew-case,check-lane-skew $(TABLE_CASE)=tests/cases/timing); \
	$(call expect,fail,lane-skew-lanes,check-lane-skew $(TABLE_CASE)=tests/cases/bad/timing_lane); \
	$(call expect,fail,lane-skew-missing,check-lane-skew $(TABLE_CASE)=tests/cases/bad/missing); \
	$(call expect,fail,handoff-missing,check-handoff HANDOFF_VIEWS=tests/cases/bad/missing); \
	$(call expect,fail,handoff-lef-pin,check-handoff HANDOFF_VIEWS=$(BAD_DIR)/views_lef); \
	$(call expect,fail,handoff-lib-pin,check-handoff HANDOFF_VIEWS=$(BAD_DIR)/views_lib); \
	$(call expect,fail,handoff-sdc-name,check-handoff HANDOFF_VIEWS=$(BAD_DIR)/views_sdc); \
	$(call expect,pass,flow-gate-case,flow-gate FLOW_REPORT=tests/cases/flow/timing.rpt FLOW_ROUTE_REPORT=tests/cases/flow/timing.rpt FLOW_PENDING=/dev/null); \
	$(call expect,fail,flow-gate-rounded,flow-gate FLOW_REPORT=tests/cases/bad/flow_rounded/timing.rpt FLOW_ROUTE_REPORT=tests/cases/bad/flow_rounded/timing.rpt FLOW_PENDING=/dev/null); \
	$(call expect,pass,lane-gate-case,lane-gate LANE_LOGS=tests/cases/lanes LANE_LAYOUT= LANE_PENDING=/dev/null); \
	$(call expect,fail,lane-gate-missed,lane-gate LANE_LOGS=tests/cases/bad/lanes_missed LANE_LAYOUT= LANE_PENDING=/dev/null); \
	$(call expect,pass,lane-gate-listed,lane-gate LANE_LOGS=tests/cases/bad/lanes_missed LANE_LAYOUT= LANE_PENDING=tests/cases/bad/lanes_missed/pending); \
	$(call expect,fail,lane-gate-stopped,lane-gate LANE_LOGS=tests/cases/bad/lanes_stopped LANE_LAYOUT= LANE_PENDING=/dev/null); \
	$(call expect,fail,lane-gate-missing,lane-gate LANE_LOGS=tests/cases/bad/missing LANE_LAYOUT= LANE_PENDING=/dev/null); \
	if [ $$wrong -ne 0 ]; then echo "checks-bad: $$wrong runs did not end as expected"; exit 1; fi; \
	echo "checks-bad: every check failed on its bad input"

# Spare cell groups on the final layout
SPARE_DB = build/final/final.odb
SPARE_GROUPS = flow/spare_groups.tcl
SPARE_USED =

.PHONY: check-spares checks-bad-spares checks-bad-used-spares

check-spares:
	SPARE_DB=$(SPARE_DB) SPARE_GROUPS=$(SPARE_GROUPS) SPARE_USED=$(SPARE_USED) CHECK_THREADS=$(THREADS) \
	  $(PNR_RUN) scripts/check_spares.tcl

# Bad inputs of the spare check
# The plan gains a copy of its last group under a new name, which the layout lacks, and one spare
# gate's output takes over the nearest logic input.
checks-bad-spares:
	@mkdir -p $(BAD_DIR)
	@test -f '$(SPARE_GROUPS)' && test -f '$(SPARE_DB)' || { echo "checks-bad: no spare plan or layout"; exit 1; }
	awk '/^  \{/ { last = $$0 } /^\}/ && last != "" { sub(/\{[^ ]+/, "&_extra", last); print last; last = "" } { print }' \
	  $(SPARE_GROUPS) > $(BAD_DIR)/spare_groups_extra.tcl
	@if cmp -s $(SPARE_GROUPS) $(BAD_DIR)/spare_groups_extra.tcl; then echo "checks-bad: no group to copy"; exit 1; fi
	SPARE_DB=$(SPARE_DB) SPARE_BAD_DB=$(BAD_DIR)/spare_output.odb CHECK_THREADS=$(THREADS) \
	  $(PNR_RUN) tests/cases/bad/spare_output.tcl > $(BAD_DIR)/spare_output.log 2>&1 \
	  || { tail -n 5 $(BAD_DIR)/spare_output.log; exit 1; }
	@grep '^spare output: ' $(BAD_DIR)/spare_output.log
	@wrong=0; \
	$(call expect,fail,spares-group-missing,check-spares SPARE_GROUPS=$(BAD_DIR)/spare_groups_extra.tcl); \
	$(call expect,fail,spares-output-connected,check-spares SPARE_DB=$(BAD_DIR)/spare_output.odb); \
	if [ $$wrong -ne 0 ]; then echo "checks-bad: $$wrong runs did not end as expected"; exit 1; fi; \
	echo "checks-bad: the spare check failed on both bad inputs"

# Bad input of the used spare list
# One used pin is listed on its neighbour's net, which the layout does not have there.
checks-bad-used-spares:
	@mkdir -p $(BAD_DIR)
	@test -f '$(SPARE_USED)' && test -f '$(SPARE_DB)' || { echo "checks-bad: no used spare list or layout"; exit 1; }
	awk '!done && /B2 / { sub(/B2 [^ ]+/, "B2 " $$3); done = 1 } { print }' $(SPARE_USED) > $(BAD_DIR)/spares_used_wrong.tcl
	@if cmp -s $(SPARE_USED) $(BAD_DIR)/spares_used_wrong.tcl; then echo "checks-bad: no pin to move"; exit 1; fi
	@wrong=0; \
	$(call expect,fail,spares-used-pin-wrong,check-spares SPARE_USED=$(BAD_DIR)/spares_used_wrong.tcl); \
	if [ $$wrong -ne 0 ]; then echo "checks-bad: $$wrong runs did not end as expected"; exit 1; fi; \
	echo "checks-bad: the spare check failed on the wrong used pin"
