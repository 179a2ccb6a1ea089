name,figure,value,run
kc_bank,bench_latency_cycles,12,"release 1.1, make signoff of 46d6541"
kc_bank,bench_lookups_per_kcycle,1000,"release 1.1, make signoff of 46d6541"
kc_bank,cell_area_um2,912.256,"release 1.1, make signoff of 46d6541"
kc_bank,core_area_um2,3603.99,"release 1.1, make signoff of 46d6541"
kc_bank,die_area_um2,3744.65,"release 1.1, make signoff of 46d6541"
kc_bank,excepted_endpoints,0,"release 1.1, make signoff of 46d6541"
kc_bank,exceptions,2,"release 1.1, make signoff of 46d6541"
kc_bank,hold_slack_ns,0.013148,"release 1.1, make signoff of 46d6541"
kc_bank,period_ns,0.8333,"release 1.1, make signoff of 46d6541"
kc_bank,power_mw,51.7231,"release 1.1, make signoff of 46d6541"
kc_bank,setup_slack_ns,0.056235,"release 1.1, make signoff of 46d6541"
kc_bank,synth_cells,3948,"release 1.1, make signoff of 46d6541"
kc_bank,timed_endpoints,6132,"release 1.1, make signoff of 46d6541"
kc_bank,wire_length_um,39557.4,"release 1.1, make signoff of 46d6541"
kc_bank-eco1,bench_latency_cycles,12,"release 1.1, make signoff of 46d6541"
kc_bank-eco1,bench_lookups_per_kcycle,1000,"release 1.1, make signoff of 46d6541"
kc_bank-eco1,cell_area_um2,916.12,"release 1.1, make signoff of 46d6541"
kc_bank-eco1,core_area_um2,3603.99,"release 1.1, make signoff of 46d6541"
kc_bank-eco1,die_area_um2,3744.65,"release 1.1, make signoff of 46d6541"
kc_bank-eco1,excepted_endpoints,0,"release 1.1, make signoff of 46d6541"
kc_bank-eco1,exceptions,2,"release 1.1, make signoff of 46d6541"
kc_bank-eco1,hold_slack_ns,0.013148,"release 1.1, make signoff of 46d6541"
kc_bank-eco1,period_ns,0.8333,"release 1.1, make signoff of 46d6541"
kc_bank-eco1,power_mw,51.7465,"release 1.1, make signoff of 46d6541"
kc_bank-eco1,setup_slack_ns,0.056193,"release 1.1, make signoff of 46d6541"
kc_bank-eco1,synth_cells,3969,"release 1.1, make signoff of 46d6541"
kc_bank-eco1,timed_endpoints,6152,"release 1.1, make signoff of 46d6541"
kc_bank-eco1,wire_length_um,39771.8,"release 1.1, make signoff of 46d6541"
kc_bank-g1300,bench_latency_cycles,12,"release 1.1, make signoff of 46d6541"
kc_bank-g1300,bench_lookups_per_kcycle,1000,"release 1.1, make signoff of 46d6541"
kc_bank-g1300,cell_area_um2,904.981,"release 1.1, make signoff of 46d6541"
kc_bank-g1300,core_area_um2,3603.99,"release 1.1, make signoff of 46d6541"
kc_bank-g1300,die_area_um2,3744.65,"release 1.1, make signoff of 46d6541"
kc_bank-g1300,excepted_endpoints,0,"release 1.1, make signoff of 46d6541"
kc_bank-g1300,exceptions,2,"release 1.1, make signoff of 46d6541"
kc_bank-g1300,hold_slack_ns,0.008129,"release 1.1, make signoff of 46d6541"
kc_bank-g1300,period_ns,0.7692,"release 1.1, make signoff of 46d6541"
kc_bank-g1300,power_mw,54.5458,"release 1.1, make signoff of 46d6541"
kc_bank-g1300,setup_slack_ns,0.030052,"release 1.1, make signoff of 46d6541"
kc_bank-g1300,synth_cells,4004,"release 1.1, make signoff of 46d6541"
kc_bank-g1300,timed_endpoints,6132,"release 1.1, make signoff of 46d6541"
kc_bank-g1300,wire_length_um,40891.4,"release 1.1, make signoff of 46d6541"
kc_lookup,bench_latency_cycles,12,"release 1.1, make signoff of 46d6541"
kc_lookup,bench_lookups_per_kcycle,1000,"release 1.1, make signoff of 46d6541"
kc_lookup,cell_area_um2,1372.26,"release 1.1, make signoff of 46d6541"
kc_lookup,core_area_um2,2163.67,"release 1.1, make signoff of 46d6541"
kc_lookup,die_area_um2,2291.63,"release 1.1, make signoff of 46d6541"
kc_lookup,excepted_endpoints,0,"release 1.1, make signoff of 46d6541"
kc_lookup,exceptions,2,"release 1.1, make signoff of 46d6541"
kc_lookup,hold_slack_ns,0.011493,"release 1.1, make signoff of 46d6541"
kc_lookup,period_ns,0.8333,"release 1.1, make signoff of 46d6541"
kc_lookup,power_mw,4.57794,"release 1.1, make signoff of 46d6541"
kc_lookup,setup_slack_ns,0.049702,"release 1.1, make signoff of 46d6541"
kc_lookup,synth_cells,5174,"release 1.1, make signoff of 46d6541"
kc_lookup,timed_endpoints,10074,"release 1.1, make signoff of 46d6541"
kc_lookup,wire_length_um,53965.8,"release 1.1, make signoff of 46d6541"
kc_lookup-g1300,bench_latency_cycles,12,"release 1.1, make signoff of 46d6541"
kc_lookup-g1300,bench_lookups_per_kcycle,1000,"release 1.1, make signoff of 46d6541"
kc_lookup-g1300,cell_area_um2,1398.48,"release 1.1, make signoff of 46d6541"
kc_lookup-g1300,core_area_um2,2163.67,"release 1.1, make signoff of 46d6541"
kc_lookup-g1300,die_area_um2,2291.63,"release 1.1, make signoff of 46d6541"
kc_lookup-g1300,excepted_endpoints,0,"release 1.1, make signoff of 46d6541"
kc_lookup-g1300,exceptions,2,"release 1.1, make signoff of 46d6541"
kc_lookup-g1300,hold_slack_ns,0.012334,"release 1.1, make signoff of 46d6541"
kc_lookup-g1300,period_ns,0.7692,"release 1.1, make signoff of 46d6541"
kc_lookup-g1300,power_mw,4.93415,"release 1.1, make signoff of 46d6541"
kc_lookup-g1300,setup_slack_ns,0.035605,"release 1.1, make signoff of 46d6541"
kc_lookup-g1300,synth_cells,5218,"release 1.1, make signoff of 46d6541"
kc_lookup-g1300,timed_endpoints,10074,"release 1.1, make signoff of 46d6541"
kc_lookup-g1300,wire_length_um,50360.8,"release 1.1, make signoff of 46d6541"
kc_slice,bench_latency_cycles,12,"release 1.1, make signoff of 46d6541"
kc_slice,bench_lookups_per_kcycle,1000,"release 1.1, make signoff of 46d6541"
kc_slice,cell_area_um2,1230.87,"release 1.1, make signoff of 46d6541"
kc_slice,core_area_um2,28458.3,"release 1.1, make signoff of 46d6541"
kc_slice,die_area_um2,28458.3,"release 1.1, make signoff of 46d6541"
kc_slice,excepted_endpoints,592,"release 1.1, make signoff of 46d6541"
kc_slice,exceptions,14,"release 1.1, make signoff of 46d6541"
kc_slice,hold_slack_ns,0.012988,"release 1.1, make signoff of 46d6541"
kc_slice,max_delays_ns,0.8333,"release 1.1, make signoff of 46d6541"
kc_slice,period_ns,0.8333,"release 1.1, make signoff of 46d6541"
kc_slice,power_mw,83.8,"release 1.1, make signoff of 46d6541"
kc_slice,setup_slack_ns,0.066525,"release 1.1, make signoff of 46d6541"
kc_slice,synth_cells,4768,"release 1.1, make signoff of 46d6541"
kc_slice,timed_endpoints,8878,"release 1.1, make signoff of 46d6541"
kc_slice,wire_length_um,116469,"release 1.1, make signoff of 46d6541"
kc_slice-eco12,bench_latency_cycles,12,"release 1.1, make signoff of 46d6541"
kc_slice-eco12,bench_lookups_per_kcycle,1000,"release 1.1, make signoff of 46d6541"
kc_slice-eco12,cell_area_um2,1236.66,"release 1.1, make signoff of 46d6541"
kc_slice-eco12,core_area_um2,28458.3,"release 1.1, make signoff of 46d6541"
kc_slice-eco12,die_area_um2,28458.3,"release 1.1, make signoff of 46d6541"
kc_slice-eco12,excepted_endpoints,602,"release 1.1, make signoff of 46d6541"
kc_slice-eco12,exceptions,14,"release 1.1, make signoff of 46d6541"
kc_slice-eco12,hold_slack_ns,0.012049,"release 1.1, make signoff of 46d6541"
kc_slice-eco12,max_delays_ns,0.8333,"release 1.1, make signoff of 46d6541"
kc_slice-eco12,period_ns,0.8333,"release 1.1, make signoff of 46d6541"
kc_slice-eco12,power_mw,83.8003,"release 1.1, make signoff of 46d6541"
kc_slice-eco12,setup_slack_ns,0.066335,"release 1.1, make signoff of 46d6541"
kc_slice-eco12,synth_cells,4815,"release 1.1, make signoff of 46d6541"
kc_slice-eco12,timed_endpoints,8903,"release 1.1, make signoff of 46d6541"
kc_slice-eco12,wire_length_um,117566,"release 1.1, make signoff of 46d6541"
kc_slice-eco2,bench_latency_cycles,12,"release 1.1, make signoff of 46d6541"
kc_slice-eco2,bench_lookups_per_kcycle,1000,"release 1.1, make signoff of 46d6541"
kc_slice-eco2,cell_area_um2,1236.66,"release 1.1, make signoff of 46d6541"
kc_slice-eco2,core_area_um2,28458.3,"release 1.1, make signoff of 46d6541"
kc_slice-eco2,die_area_um2,28458.3,"release 1.1, make signoff of 46d6541"
kc_slice-eco2,excepted_endpoints,602,"release 1.1, make signoff of 46d6541"
kc_slice-eco2,exceptions,14,"release 1.1, make signoff of 46d6541"
kc_slice-eco2,hold_slack_ns,0.012049,"release 1.1, make signoff of 46d6541"
kc_slice-eco2,max_delays_ns,0.8333,"release 1.1, make signoff of 46d6541"
kc_slice-eco2,period_ns,0.8333,"release 1.1, make signoff of 46d6541"
kc_slice-eco2,power_mw,83.8125,"release 1.1, make signoff of 46d6541"
kc_slice-eco2,setup_slack_ns,0.066335,"release 1.1, make signoff of 46d6541"
kc_slice-eco2,synth_cells,4815,"release 1.1, make signoff of 46d6541"
kc_slice-eco2,timed_endpoints,8895,"release 1.1, make signoff of 46d6541"
kc_slice-eco2,wire_length_um,117566,"release 1.1, make signoff of 46d6541"
kc_slice-g1300,bench_latency_cycles,12,"release 1.1, make signoff of 46d6541"
kc_slice-g1300,bench_lookups_per_kcycle,1000,"release 1.1, make signoff of 46d6541"
kc_slice-g1300,cell_area_um2,1189.58,"release 1.1, make signoff of 46d6541"
kc_slice-g1300,core_area_um2,28458.3,"release 1.1, make signoff of 46d6541"
kc_slice-g1300,die_area_um2,28458.3,"release 1.1, make signoff of 46d6541"
kc_slice-g1300,excepted_endpoints,592,"release 1.1, make signoff of 46d6541"
kc_slice-g1300,exceptions,14,"release 1.1, make signoff of 46d6541"
kc_slice-g1300,hold_slack_ns,0.01428,"release 1.1, make signoff of 46d6541"
kc_slice-g1300,max_delays_ns,0.7692,"release 1.1, make signoff of 46d6541"
kc_slice-g1300,period_ns,0.7692,"release 1.1, make signoff of 46d6541"
kc_slice-g1300,power_mw,84.902,"release 1.1, make signoff of 46d6541"
kc_slice-g1300,setup_slack_ns,0.032018,"release 1.1, make signoff of 46d6541"
kc_slice-g1300,synth_cells,4774,"release 1.1, make signoff of 46d6541"
kc_slice-g1300,timed_endpoints,8878,"release 1.1, make signoff of 46d6541"
kc_slice-g1300,wire_length_um,113368,"release 1.1, make signoff of 46d6541"
