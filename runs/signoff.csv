name,figure,value
cte,bench_msgs_per_cycle,4
cte,bench_queue_drop_pct,0.158
cte,cell_area_um2,9224.65
cte,core_area_um2,21148.7
cte,die_area_um2,21799
cte,excepted_endpoints,34
cte,exceptions,9
cte,hold_slack_ns,0.00815
cte,max_delays_ns,1.176
cte,period_ns,1.176
cte,power_mw,79.349
cte,setup_slack_ns,0.047301
cte,synth_cells,47401
cte,timed_endpoints,47312
cte,wire_length_um,555878
