# Skardu-ELF build

include tools/tools.mk

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TOP := skardu_elf
export NUM_DIES ?= 32
export THREADS
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SYNTH_DIR := build/synth
export SDC_FILE := constraints/func.sdc

TIME = /usr/bin/time -f "%e s wall, %U s user, %M kB peak" -o $(@D)/runtime.txt

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn place cts route eco final picture check-floorplan early ci signoff release clean FORCE

all: place

synth: build/synth/$(TOP).v
floorplan: build/floorplan/floorplan.odb
pdn: build/pdn/pdn.odb
place: build/place/place.odb

# Stage inputs
# A stage is redone when the content of its inputs changes, whatever their dates. Each stage's
# inputs.sha256 is rewritten only when the hashes differ, and the stage depends on that file alone.
INPUTS_synth := $(RTL_FILES) $(TOOL_FILES) constraints/func.sdc
SETTINGS := flow/settings.tcl flow/settings/platform.tcl flow/common.tcl constraints/func.sdc $(TOOL_FILES)
INPUTS_floorplan := build/synth/$(TOP).v $(SETTINGS) flow/settings/floorplan.tcl flow/floorplan.tcl \
  flow/scan_swap.tcl flow/pins.tcl
INPUTS_pdn := build/floorplan/floorplan.odb $(SETTINGS) flow/settings/pdn.tcl flow/pdn.tcl flow/ir_estimate.tcl
INPUTS_place := build/pdn/pdn.odb $(SETTINGS) flow/settings/place.tcl flow/place.tcl flow/scan_stitch.tcl

build/%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_$*); echo "NUM_DIES=$(NUM_DIES) PLATFORM_DIR=$(PLATFORM_DIR)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

build/floorplan/inputs.sha256: build/synth/$(TOP).v
build/pdn/inputs.sha256: build/floorplan/floorplan.odb
build/place/inputs.sha256: build/pdn/pdn.odb

# Synthesis
build/synth/$(TOP).v: build/synth/inputs.sha256
	$(TIME) $(SYNTH_RUN) > build/synth/synth.log 2>&1
	cp $(SDC_FILE) build/synth/$(TOP).sdc
	@cat build/synth/runtime.txt

# Floorplan with the scan flop swap, macros, pins and taps
build/floorplan/floorplan.odb: build/floorplan/inputs.sha256
	$(TIME) $(PNR_RUN) flow/floorplan.tcl > build/floorplan/floorplan.log 2>&1
	@cat build/floorplan/runtime.txt

# Power grid and the static drop estimate
build/pdn/pdn.odb: build/pdn/inputs.sha256
	$(TIME) $(PNR_RUN) flow/pdn.tcl > build/pdn/pdn.log 2>&1
	@cat build/pdn/runtime.txt

# Placement with scan stitching and repair
build/place/place.odb: build/place/inputs.sha256
	$(TIME) $(PNR_RUN) flow/place.tcl > build/place/place.log 2>&1
	@cat build/place/runtime.txt

# Picture of the placed block
picture: build/place/place.odb
	PICTURE_DEF=build/place/place.def PICTURE_PNG=build/place/place.png $(VIEW_RUN) flow/picture.tcl > build/place/picture.log 2>&1

# Floorplan and scan targets on the placed block
check-floorplan: build/place/place.odb
	$(PNR_RUN) scripts/check_floorplan.tcl

# Early sign-off on the placed block
early: build/place/place.odb
	signoff run signoff/$(TOP).toml --early build/place/place.def --out build/signoff_early

clean:
	rm -rf build/synth build/floorplan build/pdn build/place build/signoff_early

# Continuous integration, the README's test command
ci:
	bash scripts/ci.sh

# Clean build to GDS and the hand-off views, then the whole sign-off, the project's own checks and
# the views check
SIGNOFF_JOBS ?= 12
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) final gds
	$(MAKE) -j 4 views lanes
	@failed=""; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	$(MAKE) checks || failed="$$failed checks"; \
	$(MAKE) check-handoff || failed="$$failed check-handoff"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: passed"

# The same from a clean checkout with the release bars, under which any open item fails
# The release bars compare the figures with runs/signoff.csv, which make signoff SIGNOFF_FLAGS=--record writes.
RELEASE_FLAGS ?=
release:
	@test -z "$$(git status --porcelain --untracked-files=no)" || { echo "release: the checkout has changes"; exit 1; }
	$(MAKE) signoff SIGNOFF_FLAGS="--release $(RELEASE_FLAGS)"

# Back end, testbench, own checks, equivalence and protocol models
include flow/backend.mk
include tools/sim.mk
include scripts/checks.mk
include tools/equiv.mk
include model/model.mk
include scripts/wrap.mk
