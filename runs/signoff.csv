name,figure,value
nakuru_hcs,bench_hits_per_cycle_fast,0.7428
nakuru_hcs,bench_hits_per_cycle_slow,0.4746
nakuru_hcs,bench_rate_switch_cycles,17442
nakuru_hcs,cell_area_um2,19737.8
nakuru_hcs,core_area_um2,41983.4
nakuru_hcs,die_area_um2,43961.4
nakuru_hcs,excepted_endpoints,52988
nakuru_hcs,exceptions,36
nakuru_hcs,hold_slack_ns,0.004757
nakuru_hcs,max_delays_ns,79.636
nakuru_hcs,period_ns,0.909
nakuru_hcs,power_mw,211.515
nakuru_hcs,setup_slack_ns,0.01939
nakuru_hcs,synth_cells,103279
nakuru_hcs,timed_endpoints,238698
nakuru_hcs,wire_length_um,1.28146e+06
