name,figure,value
spfi_chip,bench_ack_latency_core_cycles,17
spfi_chip,bench_core_cycles_per_100_words,243
spfi_chip,cell_area_um2,999246
spfi_chip,core_area_um2,5.1445e+06
spfi_chip,die_area_um2,9.29552e+06
spfi_chip,excepted_endpoints,642
spfi_chip,exceptions,34
spfi_chip,hold_slack_ns,0.014091
spfi_chip,max_delays_ns,8.333
spfi_chip,period_ns,8.333
spfi_chip,setup_slack_ns,0.107082
spfi_chip,synth_cells,30932
spfi_chip,timed_endpoints,66003
spfi_chip,wire_length_um,4.58047e+06
spfi_chip_eco,bench_ack_latency_core_cycles,17
spfi_chip_eco,bench_core_cycles_per_100_words,243
spfi_chip_eco,cell_area_um2,999246
spfi_chip_eco,core_area_um2,5.1445e+06
spfi_chip_eco,die_area_um2,9.29552e+06
spfi_chip_eco,excepted_endpoints,642
spfi_chip_eco,exceptions,34
spfi_chip_eco,hold_slack_ns,0.014091
spfi_chip_eco,max_delays_ns,8.333
spfi_chip_eco,period_ns,8.333
spfi_chip_eco,setup_slack_ns,0.107082
spfi_chip_eco,synth_cells,30932
spfi_chip_eco,timed_endpoints,66003
spfi_chip_eco,wire_length_um,4.58049e+06
spfi_chip_eco_fct,bench_ack_latency_core_cycles,19
spfi_chip_eco_fct,bench_core_cycles_per_100_words,243
spfi_chip_eco_fct,cell_area_um2,999450
spfi_chip_eco_fct,core_area_um2,5.1445e+06
spfi_chip_eco_fct,die_area_um2,9.29552e+06
spfi_chip_eco_fct,excepted_endpoints,642
spfi_chip_eco_fct,exceptions,34
spfi_chip_eco_fct,hold_slack_ns,0.014091
spfi_chip_eco_fct,max_delays_ns,8.333
spfi_chip_eco_fct,period_ns,8.333
spfi_chip_eco_fct,setup_slack_ns,0.107082
spfi_chip_eco_fct,synth_cells,30988
spfi_chip_eco_fct,timed_endpoints,66012
spfi_chip_eco_fct,wire_length_um,4.58185e+06
spfi_chip_eco_fix,bench_ack_latency_core_cycles,19
spfi_chip_eco_fix,bench_core_cycles_per_100_words,243
spfi_chip_eco_fix,cell_area_um2,999660
spfi_chip_eco_fix,core_area_um2,5.1445e+06
spfi_chip_eco_fix,die_area_um2,9.29552e+06
spfi_chip_eco_fix,excepted_endpoints,642
spfi_chip_eco_fix,exceptions,33
spfi_chip_eco_fix,hold_slack_ns,0.014135
spfi_chip_eco_fix,max_delays_ns,8.333
spfi_chip_eco_fix,period_ns,8.333
spfi_chip_eco_fix,setup_slack_ns,0.107067
spfi_chip_eco_fix,synth_cells,30982
spfi_chip_eco_fix,timed_endpoints,74344
spfi_chip_eco_fix,wire_length_um,4.58387e+06
