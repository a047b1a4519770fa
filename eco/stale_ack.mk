# Stale acknowledgment test on release 1.3

STALE_ACK_DIR := $(FRAMING_DIR)/stale_ack
STALE_ACK_SRC := $(STALE_ACK_DIR)/src
STALE_ACK_PATCH := eco/stale_ack_tb.patch
STALE_ACK_SECONDS := 5
STALE_ACK_LOG := $(STALE_ACK_DIR)/tb/logs/_test=stale_ack.log
STALE_ACK_SOURCES := design.json $(RTL_FILES) \
  $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["bench"]["files"] + [d["model"]]))')

.PHONY: eco3-stale-ack

# Stage inputs, by content as in the flow
INPUTS_eco3/stale_ack/src := $(STALE_ACK_PATCH) eco/stale_ack.mk $(addprefix $(FRAMING_SRC)/,$(STALE_ACK_SOURCES))

$(STALE_ACK_SRC)/inputs.sha256: $(FRAMING_SRC)/design.json

# Copy release 1.3's sources and add the stale acknowledgment test
$(STALE_ACK_SRC)/design.json: $(STALE_ACK_SRC)/inputs.sha256
	rm -rf $(addprefix $(STALE_ACK_SRC)/,rtl tb model design.json) $(STALE_ACK_DIR)/bench.json
	cp -r $(addprefix $(FRAMING_SRC)/,rtl tb model design.json) $(STALE_ACK_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(STALE_ACK_SRC) < $(STALE_ACK_PATCH)
	python3 -c 'import json, sys; path, old, new, bench = sys.argv[1:]; d = json.load(open(path)); \
	  move = lambda f: new + f[len(old):] if f.startswith(old) else sys.exit("not under " + old + ": " + f); \
	  d["files"] = [move(f) for f in d["files"]]; d["model"] = move(d["model"]); \
	  d["bench"]["files"] = [move(f) for f in d["bench"]["files"]]; \
	  json.dump(d, open(path, "w"), indent=2); open(path, "a").write("\n"); \
	  d["bench"]["plusargs"] = ["+test=stale_ack"]; d["bench"]["seconds"] = $(STALE_ACK_SECONDS); \
	  json.dump(d, open(bench, "w"), indent=2); open(bench, "a").write("\n")' \
	  $@ $(FRAMING_SRC)/ $(STALE_ACK_SRC)/ $(STALE_ACK_DIR)/bench.json

# Run the test alone, show its key lines and exit with its verdict
STALE_ACK_KEYS := cut a flit after|link credits for a receive buffer|ready held low|complete at adapter|never completes

eco3-stale-ack: $(STALE_ACK_SRC)/design.json
	@status=0; \
	$(CHECK_MAKE) bench SIM_DIR=$(STALE_ACK_DIR)/tb BENCH_CONFIG=$(STALE_ACK_DIR)/bench.json \
	  > $(STALE_ACK_DIR)/bench.out 2>&1 || status=$$?; \
	grep -v "^BENCH ERROR" $(STALE_ACK_DIR)/bench.out; \
	grep -sE "$(STALE_ACK_KEYS)" $(STALE_ACK_LOG) | grep -v "^BENCH ERROR" || true; \
	grep -s "^BENCH ERROR" $(STALE_ACK_LOG) | head -n 20 || true; \
	if [ $$status -eq 0 ] && grep -q "^1 passed, 0 failed$$" $(STALE_ACK_DIR)/bench.out; then \
	  echo "eco3-stale-ack: PASS, link credits, STATUS and frames as the interface promises"; \
	else echo "eco3-stale-ack: FAIL, run log $(STALE_ACK_LOG)"; exit 1; fi
