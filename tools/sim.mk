# Testbench simulation

SIM_DIR ?= build/tb
BENCH_CONFIG ?= design.json
SIM_THREADS ?= 4
SIM_PIN := taskset -c 0-$(shell expr $(SIM_THREADS) - 1)

design_key = $(shell python3 -c 'import json; d = json.load(open("$(BENCH_CONFIG)")); v = d$(1); print(" ".join(v) if isinstance(v, list) else v)')

BENCH_TOP := $(call design_key,["bench"]["top"])
BENCH_RTL := $(call design_key,["files"])
BENCH_FILES := $(call design_key,["bench"]["files"])
BENCH_PERIOD := $(call design_key,["clocks"][0]["period_ns"])
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("$(BENCH_CONFIG)"))["bench"]["plusargs"]))')

# Own models of the kit's macro and clock gate, for these runs only; the kit's simple cells as they are
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_MODELS := model/fakeram_256x64.sv model/icg_asap7.sv
SIM_LIBRARY := -v $(KIT_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  -v $(KIT_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
SIM_SOURCES := $(BENCH_RTL) $(SIM_MODELS) $(BENCH_FILES)

VERILATOR_BIN := $(SIM_DIR)/verilator/V$(BENCH_TOP)

.PHONY: bench bench-build bench-four-state bench-lint

$(VERILATOR_BIN): $(SIM_SOURCES) $(BENCH_CONFIG) tools/sim.mk
	@mkdir -p $(SIM_DIR)/verilator
	$(SIM_PIN) verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) -j $(SIM_THREADS) --Mdir $(SIM_DIR)/verilator \
	  $(SIM_SOURCES) $(SIM_LIBRARY) > $(SIM_DIR)/verilator-build.log 2>&1 || \
	  { tail -40 $(SIM_DIR)/verilator-build.log; exit 1; }

bench-build: $(VERILATOR_BIN)

# Each run: its plusargs, then the clock period, from the project's root
# The target fails when a run fails or when no run passed.
bench: $(VERILATOR_BIN)
	@mkdir -p $(SIM_DIR)/logs
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=$(SIM_DIR)/logs/$$(echo $$run | tr -c 'a-zA-Z0-9_=\n' '_').log; \
	  start=$$(date +%s.%N); \
	  $(SIM_PIN) $(VERILATOR_BIN) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  seconds=$$(echo "$$end - $$start" | bc); \
	  verdict=$$(grep -v '^- \|^FIGURE ' $$log | grep -v '^\s*$$' | tail -n 1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|%Fatal" $$log; then \
	    passed=$$((passed + 1)); echo "PASS $$run ($$seconds s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$run ($$seconds s)"; grep "BENCH ERROR" $$log | head -5; \
	  fi; \
	  grep "^FIGURE\|^RATE" $$log || true; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# The same runs, four-state
bench-four-state:
	@mkdir -p $(SIM_DIR)/four_state/logs
	@printf '%s\n' $(SIM_SOURCES) $(SIM_LIBRARY) > $(SIM_DIR)/four_state/files.f
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=$(SIM_DIR)/four_state/logs/$$(echo $$run | tr -c 'a-zA-Z0-9_=\n' '_').log; \
	  start=$$(date +%s.%N); \
	  $(SIM_PIN) poppy sim -f $(SIM_DIR)/four_state/files.f --top $(BENCH_TOP) --seed 1 \
	    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(SIM_DIR)/four_state/cache \
	    $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s.%N); \
	  seconds=$$(echo "$$end - $$start" | bc); \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    passed=$$((passed + 1)); echo "PASS $$run ($$seconds s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$run ($$seconds s)"; grep "BENCH ERROR" $$log | head -5; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# Elaboration of the bench in both simulators, without running it
bench-lint:
	verilator --lint-only -Wno-fatal --timing --timescale 1ns/1ps --top-module $(BENCH_TOP) \
	  $(SIM_SOURCES) $(SIM_LIBRARY)
	poppy sim --lint-only $(SIM_SOURCES) $(SIM_LIBRARY) --top $(BENCH_TOP)
