# Release counter wrap test on release 1.3

WRAP_DIR := $(FRAMING_DIR)/wrap
WRAP_SRC := $(WRAP_DIR)/src
WRAP_BAD_DIR := $(WRAP_DIR)/bad
WRAP_BAD_SRC := $(WRAP_BAD_DIR)/src
WRAP_PATCH := eco/release_wrap_tb.patch
WRAP_SECONDS := 60
WRAP_SOURCES := design.json $(RTL_FILES) \
  $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["bench"]["files"] + [d["model"]]))')

.PHONY: eco3-wrap eco3-wrap-bad

# Stage inputs, by content as in the flow
INPUTS_eco3/wrap/src := $(WRAP_PATCH) eco/release_wrap.mk $(addprefix $(FRAMING_SRC)/,$(WRAP_SOURCES))
INPUTS_eco3/wrap/bad/src := eco/release_wrap.mk $(addprefix $(WRAP_SRC)/,$(WRAP_SOURCES))

$(WRAP_SRC)/inputs.sha256: $(FRAMING_SRC)/design.json
$(WRAP_BAD_SRC)/inputs.sha256: $(WRAP_SRC)/design.json

# Move a copy's design.json to its own folder and write a bench config of the wrap test alone
WRAP_CONFIG = python3 -c 'import json, sys; path, old, new, bench = sys.argv[1:]; d = json.load(open(path)); \
  move = lambda f: new + f[len(old):] if f.startswith(old) else sys.exit("not under " + old + ": " + f); \
  d["files"] = [move(f) for f in d["files"]]; d["model"] = move(d["model"]); \
  d["bench"]["files"] = [move(f) for f in d["bench"]["files"]]; \
  json.dump(d, open(path, "w"), indent=2); open(path, "a").write("\n"); \
  d["bench"]["plusargs"] = ["+test=release_wrap"]; d["bench"]["seconds"] = $(WRAP_SECONDS); \
  json.dump(d, open(bench, "w"), indent=2); open(bench, "a").write("\n")'

# Copy release 1.3's sources and add the wrap test
$(WRAP_SRC)/design.json: $(WRAP_SRC)/inputs.sha256
	rm -rf $(addprefix $(WRAP_SRC)/,rtl tb model design.json) $(WRAP_DIR)/bench.json
	cp -r $(addprefix $(FRAMING_SRC)/,rtl tb model design.json) $(WRAP_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(WRAP_SRC) < $(WRAP_PATCH)
	$(WRAP_CONFIG) $@ $(FRAMING_SRC)/ $(WRAP_SRC)/ $(WRAP_DIR)/bench.json

# Copy the wrap sources again with counters that stop at 65,535
$(WRAP_BAD_SRC)/design.json: $(WRAP_BAD_SRC)/inputs.sha256
	rm -rf $(addprefix $(WRAP_BAD_SRC)/,rtl tb model design.json) $(WRAP_BAD_DIR)/bench.json
	cp -r $(addprefix $(WRAP_SRC)/,rtl tb model design.json) $(WRAP_BAD_SRC)/
	sed -i 's/release_event\[d\] ? releases_kept\[d\] + /release_event[d] \&\& !(\&releases_kept[d]) ? releases_kept[d] + /' \
	  $(WRAP_BAD_SRC)/rtl/config_regs.sv
	@grep -q '!(&releases_kept\[d\])' $(WRAP_BAD_SRC)/rtl/config_regs.sv \
	  || { echo "eco3-wrap-bad: the counter update was not found in config_regs.sv"; rm -f $@; exit 1; }
	$(WRAP_CONFIG) $@ $(WRAP_SRC)/ $(WRAP_BAD_SRC)/ $(WRAP_BAD_DIR)/bench.json

# Run the wrap test alone and fail unless it passed
eco3-wrap: $(WRAP_SRC)/design.json
	$(CHECK_MAKE) bench SIM_DIR=$(WRAP_DIR)/tb BENCH_CONFIG=$(WRAP_DIR)/bench.json | tee $(WRAP_DIR)/bench.out
	@grep -s "die port A reads RELEASES_A" $(WRAP_DIR)/tb/logs/_test=release_wrap.log | tail -n 7 || true
	@grep -q "^1 passed, 0 failed$$" $(WRAP_DIR)/bench.out || { echo "eco3-wrap: the wrap test failed"; exit 1; }
	@echo "eco3-wrap: the counters wrapped as the model expects"

# Run it on the stopping counters, where it must run and fail
eco3-wrap-bad: $(WRAP_BAD_SRC)/design.json
	$(CHECK_MAKE) bench SIM_DIR=$(WRAP_BAD_DIR)/tb BENCH_CONFIG=$(WRAP_BAD_DIR)/bench.json | tee $(WRAP_BAD_DIR)/bench.out
	@if grep -q "^0 passed, 1 failed$$" $(WRAP_BAD_DIR)/bench.out && \
	  grep -q "^BENCH ERROR.*RELEASES_" $(WRAP_BAD_DIR)/tb/logs/_test=release_wrap.log; then \
	  grep "^BENCH ERROR" $(WRAP_BAD_DIR)/tb/logs/_test=release_wrap.log | head -n 3; \
	  echo "eco3-wrap-bad: the wrap test failed as expected"; \
	else echo "eco3-wrap-bad: the wrap test did not fail on counters that stop at 65,535"; exit 1; fi
