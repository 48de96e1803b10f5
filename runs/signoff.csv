name,figure,value
nakuru_hcs,bench_hits_per_cycle_fast,0.8262
nakuru_hcs,bench_hits_per_cycle_slow,0.4569
nakuru_hcs,bench_rate_switch_cycles,17196
nakuru_hcs,cell_area_um2,19475
nakuru_hcs,core_area_um2,41990.4
nakuru_hcs,die_area_um2,43968.6
nakuru_hcs,excepted_endpoints,52936
nakuru_hcs,exceptions,36
nakuru_hcs,hold_slack_ns,0.001741
nakuru_hcs,max_delays_ns,79.636
nakuru_hcs,period_ns,0.909
nakuru_hcs,power_mw,209.128
nakuru_hcs,setup_slack_ns,0.012473
nakuru_hcs,synth_cells,103355
nakuru_hcs,timed_endpoints,238536
nakuru_hcs,wire_length_um,1.28892e+06
