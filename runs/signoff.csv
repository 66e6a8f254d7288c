name,figure,value
hpg_tile,bench_active_end_ns,2.27046e+06
hpg_tile,bench_active_start_ns,2.26681e+06
hpg_tile,bench_refresh_cycles,2060
hpg_tile,cell_area_um2,1851.03
hpg_tile,core_area_um2,2898.5
hpg_tile,die_area_um2,3023.31
hpg_tile,excepted_endpoints,0
hpg_tile,exceptions,1
hpg_tile,hold_slack_ns,0.019554
hpg_tile,period_ns,0.889
hpg_tile,power_mw,4.55619
hpg_tile,setup_slack_ns,0.016003
hpg_tile,synth_cells,10352
hpg_tile,timed_endpoints,11053
hpg_tile,wire_length_um,49171.2
hpg_top,bench_active_end_ns,2.27047e+06
hpg_top,bench_active_start_ns,2.26682e+06
hpg_top,bench_refresh_cycles,2060
hpg_top,cell_area_um2,1736.62
hpg_top,core_area_um2,114068
hpg_top,die_area_um2,114296
hpg_top,excepted_endpoints,344
hpg_top,exceptions,16
hpg_top,hold_slack_ns,0.009813
hpg_top,max_delays_ns,5.889
hpg_top,period_ns,0.889
hpg_top,power_mw,153.218
hpg_top,setup_slack_ns,0.048795
hpg_top,synth_cells,9624
hpg_top,timed_endpoints,11608
hpg_top,wire_length_um,223473
hpg_top_rev2,bench_active_end_ns,2.27046e+06
hpg_top_rev2,bench_active_start_ns,2.26681e+06
hpg_top_rev2,bench_refresh_cycles,2060
hpg_top_rev2,cell_area_um2,1770.25
hpg_top_rev2,core_area_um2,114068
hpg_top_rev2,die_area_um2,114296
hpg_top_rev2,excepted_endpoints,504
hpg_top_rev2,exceptions,16
hpg_top_rev2,hold_slack_ns,0.010192
hpg_top_rev2,max_delays_ns,5.889
hpg_top_rev2,period_ns,0.889
hpg_top_rev2,power_mw,153.464
hpg_top_rev2,repair_cells,24
hpg_top_rev2,setup_slack_ns,0.046042
hpg_top_rev2,synth_cells,9521
hpg_top_rev2,timed_endpoints,11588
hpg_top_rev2,wire_length_um,228330
