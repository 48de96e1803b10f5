name,figure,value
nakuru_hcs,bench_hits_per_cycle_fast,0.8231
nakuru_hcs,bench_hits_per_cycle_slow,0.5257
nakuru_hcs,bench_rate_switch_cycles,15992
nakuru_hcs,cell_area_um2,20816.9
nakuru_hcs,core_area_um2,41983.4
nakuru_hcs,die_area_um2,43961.4
nakuru_hcs,excepted_endpoints,92410
nakuru_hcs,exceptions,39
nakuru_hcs,hold_slack_ns,0.00611
nakuru_hcs,max_delays_ns,79.636
nakuru_hcs,period_ns,0.909
nakuru_hcs,power_mw,213.489
nakuru_hcs,setup_slack_ns,0.019352
nakuru_hcs,synth_cells,110521
nakuru_hcs,timed_endpoints,246262
nakuru_hcs,wire_length_um,1.37103e+06
nakuru_hcs_eco1,bench_hits_per_cycle_fast,0.8177
nakuru_hcs_eco1,bench_hits_per_cycle_slow,0.5259
nakuru_hcs_eco1,bench_rate_switch_cycles,16558
nakuru_hcs_eco1,cell_area_um2,20429.7
nakuru_hcs_eco1,core_area_um2,41983.4
nakuru_hcs_eco1,die_area_um2,43961.4
nakuru_hcs_eco1,excepted_endpoints,54520
nakuru_hcs_eco1,exceptions,36
nakuru_hcs_eco1,hold_slack_ns,0.005657
nakuru_hcs_eco1,max_delays_ns,79.636
nakuru_hcs_eco1,period_ns,0.909
nakuru_hcs_eco1,power_mw,212.407
nakuru_hcs_eco1,setup_slack_ns,0.014131
nakuru_hcs_eco1,synth_cells,108440
nakuru_hcs_eco1,timed_endpoints,245268
nakuru_hcs_eco1,wire_length_um,1.3375e+06
