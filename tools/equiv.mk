# Equivalence checks

CHECKER := eqcheck

# Run the checker in the real build folder, because it refuses a path through a symbolic link
EQUIV_DIR := $(shell readlink -f build)/equiv
EQUIV_THREADS := 4
EQUIV_PIN := taskset -c 11-14
EQUIV_BUDGET := 1800

# Latest netlist of the flow
EQUIV_NETLIST ?= $(firstword $(foreach netlist,build/final/$(TOP).v build/route/$(TOP).v build/place/$(TOP).v,$(wildcard $(netlist))))

# Stages and libraries of synthesis
EQUIV_STAGES = $(SYNTH_DIR)/stages
EQUIV_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
  $(EQUIV_LIB_DIR)/fakeram_256x64.lib

# Gate changed in the copy that must fail
EQUIV_BAD_SWAP := AND2x2_ASAP7_75t_R=OR2x2_ASAP7_75t_R

.PHONY: equiv equiv-bad

# Prove a copy of EQUIV_NETLIST against the RTL in a folder, leaving the exit code in FOLDER/status
# $(call equiv_prove,FOLDER,LABEL,EQUIV_NETLIST COPY OPTIONS)
define equiv_prove
	@test -n "$(EQUIV_NETLIST)" || { echo "$(2): no netlist in build/final, build/route or build/place"; exit 1; }
	@test -f "$(EQUIV_NETLIST)" || { echo "$(2): $(EQUIV_NETLIST) does not exist"; exit 1; }
	@test -f $(EQUIV_STAGES)/hints.lec || { echo "$(2): no synthesis stages in $(EQUIV_STAGES)"; exit 1; }
	@rm -rf $(1)/in $(1)/job.yaml $(1)/status $(1)/report.json $(1)/eqcheck.log $(1)/eqcheck.out
	@mkdir -p $(1)/in
	@echo "$(2): reference from the RTL, without scan_out"
	@$(EQUIV_PIN) $(SYNTH) ref --top $(TOP) -G NUM_DIES=$(NUM_DIES) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --remove-port scan_out --threads $(EQUIV_THREADS) --findings $(1)/in/ref.findings \
	  -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	@echo "$(2): copy of $(EQUIV_NETLIST)"
	@python3 tools/equiv/netlist_copy.py $(EQUIV_NETLIST) $(1)/in/net.v --remove-output scan_out $(3)
	@cp -r $(EQUIV_STAGES) $(1)/in/stages
	@libs=$$(printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//'); \
	  sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBERTY@|$$libs|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  -e "s|@BUDGET@|$(EQUIV_BUDGET)|" tools/equiv/job.yaml > $(1)/job.yaml
	@echo "$(2): proving in $(1), at most $(EQUIV_BUDGET) s on $(EQUIV_THREADS) threads"
	@cd $(1) && start=$$(date +%s) && \
	  { $(EQUIV_PIN) $(CHECKER) --config job.yaml; echo $$? > status; } 2>&1 | tee eqcheck.out && \
	  echo "$(2): exit $$(cat status) after $$(( $$(date +%s) - start )) s"
endef

# Prove the latest netlist
equiv:
	$(call equiv_prove,$(EQUIV_DIR),equiv)
	@status=$$(cat $(EQUIV_DIR)/status); \
	if [ "$$status" = 0 ]; then echo "equiv: PASS, $(EQUIV_NETLIST) equals the RTL"; \
	else echo "equiv: FAIL, exit $$status (1 not equivalent, 2 no answer, 3 to 5 refused or not run)"; exit 1; fi

# Change one gate in a copy and expect the check to find it
equiv-bad:
	$(call equiv_prove,$(EQUIV_DIR)/bad,equiv-bad,--swap-first $(EQUIV_BAD_SWAP))
	@status=$$(cat $(EQUIV_DIR)/bad/status); \
	if [ "$$status" = 1 ]; then echo "equiv-bad: PASS, the changed gate was found (exit 1)"; \
	else echo "equiv-bad: FAIL, expected exit 1 (not equivalent), got $$status"; exit 1; fi
