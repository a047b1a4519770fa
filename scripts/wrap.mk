# Release counter wrap run, too long for the sign-off bench

WRAP_DIR := build/wrap
WRAP_BAD_DIR := build/wrap_bad
WRAP_SECONDS := 60
WRAP_LOG = $(1)/tb/logs/_test=release_wrap.log

.PHONY: wrap wrap-bad

# Write a bench config of the wrap run alone, the sources taken from a given folder
WRAP_CONFIG = python3 -c 'import json, sys; out, prefix = sys.argv[1:]; d = json.load(open("design.json")); \
  d["files"] = [prefix + f for f in d["files"]]; d["bench"]["plusargs"] = ["+test=release_wrap"]; \
  d["bench"]["seconds"] = $(WRAP_SECONDS); json.dump(d, open(out, "w"), indent=2); open(out, "a").write("\n")'

$(WRAP_DIR)/bench.json: design.json scripts/wrap.mk
	@mkdir -p $(@D)
	$(WRAP_CONFIG) $@ ''

# Copy the RTL with counters that stop at 65,535
$(WRAP_BAD_DIR)/bench.json: design.json scripts/wrap.mk $(RTL_FILES)
	rm -rf $(WRAP_BAD_DIR)/src
	mkdir -p $(WRAP_BAD_DIR)/src
	cp -r rtl $(WRAP_BAD_DIR)/src/
	sed -i 's/release_event\[d\] ? releases_kept\[d\] + /release_event[d] \&\& !(\&releases_kept[d]) ? releases_kept[d] + /' \
	  $(WRAP_BAD_DIR)/src/rtl/config_regs.sv
	@grep -q '!(&releases_kept\[d\])' $(WRAP_BAD_DIR)/src/rtl/config_regs.sv \
	  || { echo "wrap-bad: the counter update was not found in config_regs.sv"; exit 1; }
	$(WRAP_CONFIG) $@ $(WRAP_BAD_DIR)/src/

# Run the wrap test alone and fail unless it passed
wrap: $(WRAP_DIR)/bench.json
	$(CHECK_MAKE) bench SIM_DIR=$(WRAP_DIR)/tb BENCH_CONFIG=$(WRAP_DIR)/bench.json | tee $(WRAP_DIR)/bench.out
	@grep -s "die port A reads RELEASES_A" $(call WRAP_LOG,$(WRAP_DIR)) | tail -n 7 || true
	@grep -q "^1 passed, 0 failed$$" $(WRAP_DIR)/bench.out || { echo "wrap: the wrap test failed"; exit 1; }
	@echo "wrap: the counters wrapped as the model expects"

# Run it on the stopping counters, where it must run and fail
wrap-bad: $(WRAP_BAD_DIR)/bench.json
	$(CHECK_MAKE) bench SIM_DIR=$(WRAP_BAD_DIR)/tb BENCH_CONFIG=$(WRAP_BAD_DIR)/bench.json | tee $(WRAP_BAD_DIR)/bench.out
	@if grep -q "^0 passed, 1 failed$$" $(WRAP_BAD_DIR)/bench.out && \
	  grep -q "^BENCH ERROR.*RELEASES_" $(call WRAP_LOG,$(WRAP_BAD_DIR)); then \
	  grep "^BENCH ERROR" $(call WRAP_LOG,$(WRAP_BAD_DIR)) | head -n 3; \
	  echo "wrap-bad: the wrap test failed as expected"; \
	else echo "wrap-bad: the wrap test did not fail on counters that stop at 65,535"; exit 1; fi
