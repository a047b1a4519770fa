# Tool commands for the project's own checks

# The checks keep to three cores of their own, beside the flow's
CHECK_CORES := 12-14
CHECK_THREADS := 3
CHECK_PIN := taskset -c $(CHECK_CORES)

# Layout and timing checks run each script in a fresh session of the layout tool, which reads its
# own databases
CHECK_PNR_RUN = $(CHECK_PIN) $(PNR) -no_splash -threads $(CHECK_THREADS) -exit

# Netlist simulation in four states, with the cells' specify blocks off
# $(call check_sim,TOP,SOURCES,LIBRARY FILES,PLUSARGS,CACHE FOLDER)
check_sim = $(CHECK_PIN) $(SIM) sim -nospecify --seed 1 --threads $(CHECK_THREADS) \
  --build-threads $(CHECK_THREADS) --timescale 1ns/1ps --cache $(5) --top $(1) $(2) \
  $(addprefix -v ,$(3)) $(4)
