name,figure,value
ulva_tka,bench_conflict_free_group_cycles,256
ulva_tka,bench_conflicts,406
ulva_tka,bench_full_end_ns,6301.95
ulva_tka,bench_full_start_ns,2700.03
ulva_tka,bench_group_cycles,256
ulva_tka,bench_idle_end_ns,11295.9
ulva_tka,bench_idle_start_ns,7543.86
ulva_tka,bench_in_order_conflicts,512
ulva_tka,bench_in_order_group_cycles,256
ulva_tka,bench_in_order_stalls,4
ulva_tka,bench_one_bank_group_cycles,256
ulva_tka,bench_out_of_order_group_cycles,256
ulva_tka,bench_stalls,4
ulva_tka,bench_window_load_cycles,1056
ulva_tka,cell_area_um2,13306.3
ulva_tka,core_area_um2,55057.8
ulva_tka,die_area_um2,57112.5
ulva_tka,excepted_endpoints,522
ulva_tka,exceptions,10
ulva_tka,hold_slack_ns,0.009369
ulva_tka,max_delays_ns,15.9375
ulva_tka,period_ns,0.9375
ulva_tka,power_mw,101.988
ulva_tka,setup_slack_ns,0.024482
ulva_tka,synth_cells,63812
ulva_tka,timed_endpoints,75776
ulva_tka,wire_length_um,749060
ulva_tka_eco1,bench_conflict_free_group_cycles,256
ulva_tka_eco1,bench_conflicts,406
ulva_tka_eco1,bench_full_end_ns,6301.95
ulva_tka_eco1,bench_full_start_ns,2700.03
ulva_tka_eco1,bench_group_cycles,256
ulva_tka_eco1,bench_idle_end_ns,11295.9
ulva_tka_eco1,bench_idle_start_ns,7543.86
ulva_tka_eco1,bench_in_order_conflicts,512
ulva_tka_eco1,bench_in_order_group_cycles,256
ulva_tka_eco1,bench_in_order_stalls,4
ulva_tka_eco1,bench_one_bank_group_cycles,256
ulva_tka_eco1,bench_out_of_order_group_cycles,256
ulva_tka_eco1,bench_stalls,4
ulva_tka_eco1,bench_window_load_cycles,1056
ulva_tka_eco1,cell_area_um2,13519.1
ulva_tka_eco1,core_area_um2,55057.8
ulva_tka_eco1,die_area_um2,57112.5
ulva_tka_eco1,excepted_endpoints,522
ulva_tka_eco1,exceptions,10
ulva_tka_eco1,hold_slack_ns,0.002552
ulva_tka_eco1,max_delays_ns,15.9375
ulva_tka_eco1,period_ns,0.9375
ulva_tka_eco1,power_mw,102.327
ulva_tka_eco1,setup_slack_ns,0.0141
ulva_tka_eco1,synth_cells,63812
ulva_tka_eco1,timed_endpoints,75776
ulva_tka_eco1,wire_length_um,780856
ulva_tka_eco2,bench_conflict_free_group_cycles,256
ulva_tka_eco2,bench_conflicts,406
ulva_tka_eco2,bench_full_end_ns,6301.95
ulva_tka_eco2,bench_full_start_ns,2700.03
ulva_tka_eco2,bench_group_cycles,256
ulva_tka_eco2,bench_idle_end_ns,11295.9
ulva_tka_eco2,bench_idle_start_ns,7543.86
ulva_tka_eco2,bench_in_order_conflicts,512
ulva_tka_eco2,bench_in_order_group_cycles,256
ulva_tka_eco2,bench_in_order_stalls,4
ulva_tka_eco2,bench_one_bank_group_cycles,256
ulva_tka_eco2,bench_out_of_order_group_cycles,256
ulva_tka_eco2,bench_stalls,4
ulva_tka_eco2,bench_window_load_cycles,1056
ulva_tka_eco2,cell_area_um2,13306.3
ulva_tka_eco2,core_area_um2,55057.8
ulva_tka_eco2,die_area_um2,57112.5
ulva_tka_eco2,excepted_endpoints,526
ulva_tka_eco2,exceptions,10
ulva_tka_eco2,hold_slack_ns,0.009369
ulva_tka_eco2,max_delays_ns,15.9375
ulva_tka_eco2,period_ns,0.9375
ulva_tka_eco2,power_mw,101.989
ulva_tka_eco2,setup_slack_ns,0.02448
ulva_tka_eco2,synth_cells,63676
ulva_tka_eco2,timed_endpoints,75778
ulva_tka_eco2,wire_length_um,749329
