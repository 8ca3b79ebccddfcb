name,figure,value
tauranga_dre,bench_ana_pixels_per_kcycle,1992
tauranga_dre,bench_equ_latency_cycles,16
tauranga_dre,bench_equ_pixels_per_kcycle,1989
tauranga_dre,cell_area_um2,8887.55
tauranga_dre,core_area_um2,32481.9
tauranga_dre,die_area_um2,34152.2
tauranga_dre,excepted_endpoints,2
tauranga_dre,exceptions,5
tauranga_dre,hold_slack_ns,0.012893
tauranga_dre,max_delays_ns,1
tauranga_dre,period_ns,1
tauranga_dre,power_mw,74.5616
tauranga_dre,setup_slack_ns,0.055316
tauranga_dre,synth_cells,45030
tauranga_dre,timed_endpoints,56287
tauranga_dre,wire_length_um,331862
tauranga_dre_cfg_ignored,bench_ana_pixels_per_kcycle,1992
tauranga_dre_cfg_ignored,bench_equ_latency_cycles,16
tauranga_dre_cfg_ignored,bench_equ_pixels_per_kcycle,1989
tauranga_dre_cfg_ignored,cell_area_um2,8887.55
tauranga_dre_cfg_ignored,core_area_um2,32481.9
tauranga_dre_cfg_ignored,die_area_um2,34152.2
tauranga_dre_cfg_ignored,excepted_endpoints,2
tauranga_dre_cfg_ignored,exceptions,5
tauranga_dre_cfg_ignored,hold_slack_ns,0.012888
tauranga_dre_cfg_ignored,max_delays_ns,1
tauranga_dre_cfg_ignored,period_ns,1
tauranga_dre_cfg_ignored,power_mw,74.5727
tauranga_dre_cfg_ignored,setup_slack_ns,0.055316
tauranga_dre_cfg_ignored,synth_cells,45419
tauranga_dre_cfg_ignored,timed_endpoints,56299
tauranga_dre_cfg_ignored,wire_length_um,332525
