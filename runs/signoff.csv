name,figure,value
kc_bank,bench_latency_cycles,12
kc_bank,bench_lookups_per_kcycle,1000
kc_bank,cell_area_um2,909.355
kc_bank,core_area_um2,4863.16
kc_bank,die_area_um2,5026.51
kc_bank,excepted_endpoints,0
kc_bank,exceptions,2
kc_bank,hold_slack_ns,0.013813
kc_bank,period_ns,0.8333
kc_bank,power_mw,51.7213
kc_bank,setup_slack_ns,0.036394
kc_bank,synth_cells,3948
kc_bank,timed_endpoints,6132
kc_bank,wire_length_um,41892.2
