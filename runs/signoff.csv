name,figure,value
rcu_tile,bench_hold_response_cycles,1
rcu_tile,bench_mismatch_latency_max,10
rcu_tile,bench_products_per_term_cycle,32
rcu_tile,cell_area_um2,3195.02
rcu_tile,core_area_um2,5307.12
rcu_tile,die_area_um2,5626.71
rcu_tile,excepted_endpoints,12
rcu_tile,exceptions,3
rcu_tile,hold_slack_ns,0.005898
rcu_tile,period_ns,0.943
rcu_tile,power_mw,3.53361
rcu_tile,setup_slack_ns,0.005107
rcu_tile,synth_cells,21557
rcu_tile,timed_endpoints,12412
rcu_tile,wire_length_um,134158
rcu_top,bench_hold_response_cycles,1
rcu_top,bench_mismatch_latency_max,10
rcu_top,bench_products_per_term_cycle,32
rcu_top,cell_area_um2,3071.58
rcu_top,core_area_um2,77935.9
rcu_top,die_area_um2,78545.4
rcu_top,excepted_endpoints,408
rcu_top,exceptions,11
rcu_top,hold_slack_ns,0.007551
rcu_top,max_delays_ns,14.943
rcu_top,period_ns,0.943
rcu_top,power_mw,77.3427
rcu_top,setup_slack_ns,0.016523
rcu_top,synth_cells,18765
rcu_top,timed_endpoints,17052
rcu_top,wire_length_um,362219
