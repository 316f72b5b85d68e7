name,figure,value
pia,bench_alloc_rate_pct,50
pia,bench_close_to_fill_cycles,8
pia,bench_idle_end_ns,8657
pia,bench_idle_start_ns,6071
pia,bench_insert_rate_pct,100
pia,bench_load_end_ns,5958
pia,bench_load_start_ns,52
pia,cell_area_um2,13180.3
pia,core_area_um2,30059.2
pia,die_area_um2,31606.3
pia,excepted_endpoints,4
pia,exceptions,6
pia,hold_slack_ns,0.006179
pia,max_delays_ns,11.176
pia,period_ns,1.176
pia,power_mw,33.6451
pia,setup_slack_ns,0.020935
pia,synth_cells,81895
pia,timed_endpoints,61306
pia,wire_length_um,567370
