# Tool commands for the build

THREADS := 8
PIN_THREADS := taskset -c 0-$(shell expr $(THREADS) - 1)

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
