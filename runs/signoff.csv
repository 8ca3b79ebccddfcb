name,figure,value
tauranga_dre,bench_ana_pixels_per_kcycle,1992
tauranga_dre,bench_equ_latency_cycles,16
tauranga_dre,bench_equ_pixels_per_kcycle,1989
tauranga_dre,cell_area_um2,8997.83
tauranga_dre,core_area_um2,32481.9
tauranga_dre,die_area_um2,34152.2
tauranga_dre,excepted_endpoints,2
tauranga_dre,exceptions,4
tauranga_dre,hold_slack_ns,0.011771
tauranga_dre,max_delays_ns,1
tauranga_dre,period_ns,1
tauranga_dre,power_mw,51.8244
tauranga_dre,setup_slack_ns,0.187212
tauranga_dre,synth_cells,46018
tauranga_dre,timed_endpoints,69916
tauranga_dre,wire_length_um,342897
tauranga_dre_1100,bench_ana_pixels_per_kcycle,1992
tauranga_dre_1100,bench_equ_latency_cycles,16
tauranga_dre_1100,bench_equ_pixels_per_kcycle,1989
tauranga_dre_1100,cell_area_um2,8997.83
tauranga_dre_1100,core_area_um2,32481.9
tauranga_dre_1100,die_area_um2,34152.2
tauranga_dre_1100,excepted_endpoints,2
tauranga_dre_1100,exceptions,4
tauranga_dre_1100,hold_slack_ns,0.011771
tauranga_dre_1100,max_delays_ns,0.909
tauranga_dre_1100,period_ns,0.909
tauranga_dre_1100,power_mw,53.8489
tauranga_dre_1100,setup_slack_ns,0.096212
tauranga_dre_1100,synth_cells,46018
tauranga_dre_1100,timed_endpoints,69916
tauranga_dre_1100,wire_length_um,342897
tauranga_dre_compact,bench_ana_pixels_per_kcycle,1992
tauranga_dre_compact,bench_equ_latency_cycles,16
tauranga_dre_compact,bench_equ_pixels_per_kcycle,1989
tauranga_dre_compact,cell_area_um2,9046.54
tauranga_dre_compact,core_area_um2,27209.8
tauranga_dre_compact,die_area_um2,28740.1
tauranga_dre_compact,excepted_endpoints,2
tauranga_dre_compact,exceptions,4
tauranga_dre_compact,hold_slack_ns,0.012162
tauranga_dre_compact,max_delays_ns,1
tauranga_dre_compact,period_ns,1
tauranga_dre_compact,power_mw,51.7483
tauranga_dre_compact,setup_slack_ns,0.177294
tauranga_dre_compact,synth_cells,46018
tauranga_dre_compact,timed_endpoints,69916
tauranga_dre_compact,wire_length_um,353772
tauranga_dre_compact_1100,bench_ana_pixels_per_kcycle,1992
tauranga_dre_compact_1100,bench_equ_latency_cycles,16
tauranga_dre_compact_1100,bench_equ_pixels_per_kcycle,1989
tauranga_dre_compact_1100,cell_area_um2,9046.54
tauranga_dre_compact_1100,core_area_um2,27209.8
tauranga_dre_compact_1100,die_area_um2,28740.1
tauranga_dre_compact_1100,excepted_endpoints,2
tauranga_dre_compact_1100,exceptions,4
tauranga_dre_compact_1100,hold_slack_ns,0.012162
tauranga_dre_compact_1100,max_delays_ns,0.909
tauranga_dre_compact_1100,period_ns,0.909
tauranga_dre_compact_1100,power_mw,53.7661
tauranga_dre_compact_1100,setup_slack_ns,0.086294
tauranga_dre_compact_1100,synth_cells,46018
tauranga_dre_compact_1100,timed_endpoints,69916
tauranga_dre_compact_1100,wire_length_um,353772
