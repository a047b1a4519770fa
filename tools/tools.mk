# Tool commands for the build

# The thread count is fixed so that runs repeat exactly; CORES picks the cores a run is pinned to,
# so that two builds side by side do not share them (for example CORES=8-15)
THREADS := 8
CORES ?= 0-$(shell expr $(THREADS) - 1)
PIN_THREADS := taskset -c $(CORES)

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
VIEWER := openroad

# Synthesis reads its inputs from the environment that the Makefile exports
SYNTH_RUN = $(PIN_THREADS) $(SYNTH) tools/synth.tcl

# The layout tool runs each stage script of flow/ in a fresh session
PNR_RUN = $(PIN_THREADS) $(PNR) -no_splash -threads $(THREADS) -exit

# Settings that only the layout tool knows, sourced by the placement stage before repair
export REPAIR_HOOK := tools/repair.tcl

# Pictures come from the open viewer, which reads the stage's DEF
VIEW_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit

TOOL_FILES := tools/tools.mk tools/synth.tcl tools/repair.tcl
