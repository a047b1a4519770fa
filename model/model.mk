# Protocol models

MODEL_SOURCES := model/murphi
MODEL_BUILD ?= $(shell readlink -m build)/model
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16 -pthread

MODEL_RUNS :=

model_name = $(word 1,$(subst =, ,$(1)))
model_value = $(word 2,$(subst =, ,$(1)))

# Declare a run: name, model, constant settings, expected failure (empty if it must pass)
define model_run
MODEL_RUNS += $(1)

$$(MODEL_BUILD)/$(1).m: $$(MODEL_SOURCES)/$(2).m model/model.mk
	@mkdir -p $$(@D)
	@echo "model: preparing $(1)"
	@sed -e '' $(foreach s,$(3),-e 's/^\( *$(call model_name,$(s)): *\)[0-9]*;/\1$(call model_value,$(s));/') $$< > $$@.part
	@$(foreach s,$(3),grep -q '^ *$(call model_name,$(s)): *$(call model_value,$(s));' $$@.part &&) mv $$@.part $$@

$$(MODEL_BUILD)/$(1).log: MODEL_EXPECT := $(4)
endef

# Specified protocol
$(eval $(call model_run,message,message,,))
$(eval $(call model_run,pipeline,pipeline,,))
$(eval $(call model_run,link,link,,))
$(eval $(call model_run,link_large,link,DEPTH=3 LINK_CREDITS=3 MAX_RESETS=4,))

# A die that acknowledges every restart word in order keeps to its link credits too. An old
# step-1 acknowledgment can still bring the link up before the die takes the step-1 word, but
# with the spacing it was sent after the die took the step-0 word. The die then still owes that
# word's acknowledgment, so it sends no flit until it has acknowledged the step-1 word, which
# set its credits for the empty buffer.
$(eval $(call model_run,link_no_supersede,link,NO_SUPERSEDE=1,))

# Variants that must show their counterexample
$(eval $(call model_run,message_reset_both,message,GRANT_BOTH_AT_RESET=1 CHECK_CREDIT_CLOSED=0,slot written while it drains))
$(eval $(call model_run,message_reset_both_checked,message,GRANT_BOTH_AT_RESET=1,credit flit for a parity that is still open))
$(eval $(call model_run,message_marker_ignores_open,message,MARKER_IGNORES_OPEN=1,source more than one cycle ahead))
$(eval $(call model_run,message_credit_same_parity,message,CREDIT_SAME_PARITY=1,deadlock))
$(eval $(call model_run,message_load_credit,message,LOAD_CREDIT_ANY_TIME=1,slot written while it drains))
$(eval $(call model_run,pipeline_no_bypass,pipeline,BYPASS=0,table update lost))
$(eval $(call model_run,pipeline_keep_done,pipeline,CLEAR_DONE=0,release before every flit was sent))
$(eval $(call model_run,pipeline_short_bound,pipeline,WAIT_BOUND=1,complete frame not released in time))
$(eval $(call model_run,pipeline_nominal_latency,pipeline,LATENCY_BOUND=3,release later than its latency bound))
$(eval $(call model_run,link_one_step,link,ONE_STEP=1,link credits exceed the receive buffer while the link is up))
$(eval $(call model_run,link_no_spacing,link,NO_SPACING=1,link credits exceed the receive buffer while the link is up))

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@echo "model: generating $*"
	@$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	@echo "model: compiling $*"
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

# A run that must pass fails on any error, deadlock or time-out. A variant fails unless it
# shows its own counterexample, so that a change to a model cannot hide it.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	@echo "model: checking $*"
	@status=0; timeout $(MODEL_TIME_LIMIT) $< > $@.part 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* ran out of its $(MODEL_TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ -z '$(MODEL_EXPECT)' ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.part; then \
	    grep -v 'thread [0-9]*:' $@.part | tail -60; echo "model: $* failed"; exit 1; \
	  fi; \
	else \
	  if [ $$status -eq 0 ] || ! grep -q '$(MODEL_EXPECT)' $@.part; then \
	    grep -v 'thread [0-9]*:' $@.part | tail -60; \
	    echo "model: $* did not show '$(MODEL_EXPECT)'"; exit 1; \
	  fi; \
	fi; \
	mv $@.part $@; \
	echo "model: $* $(if $(MODEL_EXPECT),shows '$(MODEL_EXPECT)',passes):$$(grep -E 'states, .* rules fired' $@ | tail -1 | sed 's/^[[:space:]]*/ /')"

.PHONY: model
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.log)
	@echo "model: $(words $(MODEL_RUNS)) runs as expected"
