name,figure,value
skardu_elf,bench_barrier_cycles,10
skardu_elf,bench_drain_cycles,1024
skardu_elf,cell_area_um2,15002.3
skardu_elf,core_area_um2,39694.1
skardu_elf,die_area_um2,41444.8
skardu_elf,excepted_endpoints,22732
skardu_elf,exceptions,17
skardu_elf,hold_slack_ns,0.006251
skardu_elf,max_delays_ns,0.74
skardu_elf,period_ns,0.74
skardu_elf,power_mw,126.073
skardu_elf,setup_slack_ns,0.003078
skardu_elf,synth_cells,74314
skardu_elf,timed_endpoints,68106
skardu_elf,wire_length_um,871487
