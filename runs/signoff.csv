name,figure,value,run
kc_bank,bench_latency_cycles,12,make signoff of e130e05
kc_bank,bench_lookups_per_kcycle,1000,make signoff of e130e05
kc_bank,cell_area_um2,845.188,make signoff of e130e05
kc_bank,core_area_um2,3603.99,make signoff of e130e05
kc_bank,die_area_um2,3744.65,make signoff of e130e05
kc_bank,excepted_endpoints,0,make signoff of e130e05
kc_bank,exceptions,2,make signoff of e130e05
kc_bank,hold_slack_ns,0.002733,make signoff of e130e05
kc_bank,period_ns,0.8333,make signoff of e130e05
kc_bank,power_mw,51.6686,make signoff of e130e05
kc_bank,setup_slack_ns,0.087567,make signoff of e130e05
kc_bank,synth_cells,3948,make signoff of e130e05
kc_bank,timed_endpoints,6132,make signoff of e130e05
kc_bank,wire_length_um,38577.8,make signoff of e130e05
kc_bank-eco1,bench_latency_cycles,12,make signoff of e130e05
kc_bank-eco1,bench_lookups_per_kcycle,1000,make signoff of e130e05
kc_bank-eco1,cell_area_um2,848.906,make signoff of e130e05
kc_bank-eco1,core_area_um2,3603.99,make signoff of e130e05
kc_bank-eco1,die_area_um2,3744.65,make signoff of e130e05
kc_bank-eco1,excepted_endpoints,0,make signoff of e130e05
kc_bank-eco1,exceptions,2,make signoff of e130e05
kc_bank-eco1,hold_slack_ns,0.003176,make signoff of e130e05
kc_bank-eco1,period_ns,0.8333,make signoff of e130e05
kc_bank-eco1,power_mw,51.6919,make signoff of e130e05
kc_bank-eco1,setup_slack_ns,0.084678,make signoff of e130e05
kc_bank-eco1,synth_cells,3969,make signoff of e130e05
kc_bank-eco1,timed_endpoints,6152,make signoff of e130e05
kc_bank-eco1,wire_length_um,38786,make signoff of e130e05
kc_bank-g1300,bench_latency_cycles,12,make signoff of e130e05
kc_bank-g1300,bench_lookups_per_kcycle,1000,make signoff of e130e05
kc_bank-g1300,cell_area_um2,848.425,make signoff of e130e05
kc_bank-g1300,core_area_um2,3603.99,make signoff of e130e05
kc_bank-g1300,die_area_um2,3744.65,make signoff of e130e05
kc_bank-g1300,excepted_endpoints,0,make signoff of e130e05
kc_bank-g1300,exceptions,2,make signoff of e130e05
kc_bank-g1300,hold_slack_ns,0.003,make signoff of e130e05
kc_bank-g1300,period_ns,0.7692,make signoff of e130e05
kc_bank-g1300,power_mw,54.4612,make signoff of e130e05
kc_bank-g1300,setup_slack_ns,0.035481,make signoff of e130e05
kc_bank-g1300,synth_cells,4004,make signoff of e130e05
kc_bank-g1300,timed_endpoints,6132,make signoff of e130e05
kc_bank-g1300,wire_length_um,40159.5,make signoff of e130e05
kc_lookup,bench_latency_cycles,12,make signoff of e130e05
kc_lookup,bench_lookups_per_kcycle,1000,make signoff of e130e05
kc_lookup,cell_area_um2,1225.64,make signoff of e130e05
kc_lookup,core_area_um2,2163.67,make signoff of e130e05
kc_lookup,die_area_um2,2291.63,make signoff of e130e05
kc_lookup,excepted_endpoints,0,make signoff of e130e05
kc_lookup,exceptions,2,make signoff of e130e05
kc_lookup,hold_slack_ns,0.003963,make signoff of e130e05
kc_lookup,period_ns,0.8333,make signoff of e130e05
kc_lookup,power_mw,4.42588,make signoff of e130e05
kc_lookup,setup_slack_ns,0.06892,make signoff of e130e05
kc_lookup,synth_cells,5174,make signoff of e130e05
kc_lookup,timed_endpoints,10074,make signoff of e130e05
kc_lookup,wire_length_um,51746,make signoff of e130e05
kc_lookup-g1300,bench_latency_cycles,12,make signoff of e130e05
kc_lookup-g1300,bench_lookups_per_kcycle,1000,make signoff of e130e05
kc_lookup-g1300,cell_area_um2,1278.53,make signoff of e130e05
kc_lookup-g1300,core_area_um2,2163.67,make signoff of e130e05
kc_lookup-g1300,die_area_um2,2291.63,make signoff of e130e05
kc_lookup-g1300,excepted_endpoints,0,make signoff of e130e05
kc_lookup-g1300,exceptions,2,make signoff of e130e05
kc_lookup-g1300,hold_slack_ns,0.004214,make signoff of e130e05
kc_lookup-g1300,period_ns,0.7692,make signoff of e130e05
kc_lookup-g1300,power_mw,4.72885,make signoff of e130e05
kc_lookup-g1300,setup_slack_ns,0.058157,make signoff of e130e05
kc_lookup-g1300,synth_cells,5218,make signoff of e130e05
kc_lookup-g1300,timed_endpoints,10074,make signoff of e130e05
kc_lookup-g1300,wire_length_um,48291.7,make signoff of e130e05
kc_slice,bench_latency_cycles,12,make signoff of e130e05
kc_slice,bench_lookups_per_kcycle,1000,make signoff of e130e05
kc_slice,cell_area_um2,1178.9,make signoff of e130e05
kc_slice,core_area_um2,28458.3,make signoff of e130e05
kc_slice,die_area_um2,28458.3,make signoff of e130e05
kc_slice,excepted_endpoints,592,make signoff of e130e05
kc_slice,exceptions,14,make signoff of e130e05
kc_slice,hold_slack_ns,0.003092,make signoff of e130e05
kc_slice,max_delays_ns,0.8333,make signoff of e130e05
kc_slice,period_ns,0.8333,make signoff of e130e05
kc_slice,power_mw,83.6497,make signoff of e130e05
kc_slice,setup_slack_ns,0.051658,make signoff of e130e05
kc_slice,synth_cells,4788,make signoff of e130e05
kc_slice,timed_endpoints,8878,make signoff of e130e05
kc_slice,wire_length_um,113191,make signoff of e130e05
kc_slice-eco12,bench_latency_cycles,12,make signoff of e130e05
kc_slice-eco12,bench_lookups_per_kcycle,1000,make signoff of e130e05
kc_slice-eco12,cell_area_um2,1184.54,make signoff of e130e05
kc_slice-eco12,core_area_um2,28458.3,make signoff of e130e05
kc_slice-eco12,die_area_um2,28458.3,make signoff of e130e05
kc_slice-eco12,excepted_endpoints,602,make signoff of e130e05
kc_slice-eco12,exceptions,14,make signoff of e130e05
kc_slice-eco12,hold_slack_ns,0.003283,make signoff of e130e05
kc_slice-eco12,max_delays_ns,0.8333,make signoff of e130e05
kc_slice-eco12,period_ns,0.8333,make signoff of e130e05
kc_slice-eco12,power_mw,83.669,make signoff of e130e05
kc_slice-eco12,setup_slack_ns,0.05163,make signoff of e130e05
kc_slice-eco12,synth_cells,4782,make signoff of e130e05
kc_slice-eco12,timed_endpoints,8903,make signoff of e130e05
kc_slice-eco12,wire_length_um,114424,make signoff of e130e05
kc_slice-eco2,bench_latency_cycles,12,make signoff of e130e05
kc_slice-eco2,bench_lookups_per_kcycle,1000,make signoff of e130e05
kc_slice-eco2,cell_area_um2,1184.54,make signoff of e130e05
kc_slice-eco2,core_area_um2,28458.3,make signoff of e130e05
kc_slice-eco2,die_area_um2,28458.3,make signoff of e130e05
kc_slice-eco2,excepted_endpoints,602,make signoff of e130e05
kc_slice-eco2,exceptions,14,make signoff of e130e05
kc_slice-eco2,hold_slack_ns,0.003283,make signoff of e130e05
kc_slice-eco2,max_delays_ns,0.8333,make signoff of e130e05
kc_slice-eco2,period_ns,0.8333,make signoff of e130e05
kc_slice-eco2,power_mw,83.663,make signoff of e130e05
kc_slice-eco2,setup_slack_ns,0.05163,make signoff of e130e05
kc_slice-eco2,synth_cells,4782,make signoff of e130e05
kc_slice-eco2,timed_endpoints,8895,make signoff of e130e05
kc_slice-eco2,wire_length_um,114424,make signoff of e130e05
kc_slice-g1300,bench_latency_cycles,12,make signoff of e130e05
kc_slice-g1300,bench_lookups_per_kcycle,1000,make signoff of e130e05
kc_slice-g1300,cell_area_um2,1176.43,make signoff of e130e05
kc_slice-g1300,core_area_um2,28458.3,make signoff of e130e05
kc_slice-g1300,die_area_um2,28458.3,make signoff of e130e05
kc_slice-g1300,excepted_endpoints,592,make signoff of e130e05
kc_slice-g1300,exceptions,14,make signoff of e130e05
kc_slice-g1300,hold_slack_ns,0.00264,make signoff of e130e05
kc_slice-g1300,max_delays_ns,0.7692,make signoff of e130e05
kc_slice-g1300,period_ns,0.7692,make signoff of e130e05
kc_slice-g1300,power_mw,84.923,make signoff of e130e05
kc_slice-g1300,setup_slack_ns,0.064491,make signoff of e130e05
kc_slice-g1300,synth_cells,4796,make signoff of e130e05
kc_slice-g1300,timed_endpoints,8878,make signoff of e130e05
kc_slice-g1300,wire_length_um,117274,make signoff of e130e05
