name,figure,value
skardu_elf,bench_barrier_cycles,11
skardu_elf,bench_drain_cycles,1024
skardu_elf,cell_area_um2,14933.4
skardu_elf,core_area_um2,39694.1
skardu_elf,die_area_um2,41444.8
skardu_elf,excepted_endpoints,22796
skardu_elf,exceptions,17
skardu_elf,hold_slack_ns,0.008354
skardu_elf,max_delays_ns,0.74
skardu_elf,period_ns,0.74
skardu_elf,power_mw,124.784
skardu_elf,setup_slack_ns,0.003356
skardu_elf,synth_cells,73030
skardu_elf,timed_endpoints,68274
skardu_elf,wire_length_um,838604
skardu_elf_eco1,bench_barrier_cycles,10
skardu_elf_eco1,bench_drain_cycles,1024
skardu_elf_eco1,cell_area_um2,14896.4
skardu_elf_eco1,core_area_um2,39706.1
skardu_elf_eco1,die_area_um2,41457.1
skardu_elf_eco1,excepted_endpoints,22766
skardu_elf_eco1,exceptions,17
skardu_elf_eco1,hold_slack_ns,0.001004
skardu_elf_eco1,max_delays_ns,0.74
skardu_elf_eco1,period_ns,0.74
skardu_elf_eco1,power_mw,124.495
skardu_elf_eco1,setup_slack_ns,0.001251
skardu_elf_eco1,synth_cells,74716
skardu_elf_eco1,timed_endpoints,68208
skardu_elf_eco1,wire_length_um,859393
skardu_elf_eco2,bench_barrier_cycles,10
skardu_elf_eco2,bench_drain_cycles,1024
skardu_elf_eco2,cell_area_um2,14961.3
skardu_elf_eco2,core_area_um2,39706.1
skardu_elf_eco2,die_area_um2,41457.1
skardu_elf_eco2,excepted_endpoints,22766
skardu_elf_eco2,exceptions,17
skardu_elf_eco2,hold_slack_ns,0.001004
skardu_elf_eco2,max_delays_ns,0.74
skardu_elf_eco2,period_ns,0.74
skardu_elf_eco2,power_mw,124.497
skardu_elf_eco2,setup_slack_ns,0.002135
skardu_elf_eco2,synth_cells,74716
skardu_elf_eco2,timed_endpoints,68208
skardu_elf_eco2,wire_length_um,859807
skardu_elf_eco3,bench_barrier_cycles,10
skardu_elf_eco3,bench_drain_cycles,1024
skardu_elf_eco3,cell_area_um2,14961.3
skardu_elf_eco3,core_area_um2,39706.1
skardu_elf_eco3,die_area_um2,41457.1
skardu_elf_eco3,excepted_endpoints,22766
skardu_elf_eco3,exceptions,17
skardu_elf_eco3,hold_slack_ns,0.001004
skardu_elf_eco3,max_delays_ns,0.74
skardu_elf_eco3,period_ns,0.74
skardu_elf_eco3,power_mw,124.5
skardu_elf_eco3,setup_slack_ns,0.002135
skardu_elf_eco3,synth_cells,71218
skardu_elf_eco3,timed_endpoints,68208
skardu_elf_eco3,wire_length_um,860101
