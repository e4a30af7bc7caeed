name,figure,value
castine_inj,bench_idle_head_latency_cycles,5
castine_inj,bench_link_flits_per_cycle,1
castine_inj,bench_recompute_cycles,4354
castine_inj,cell_area_um2,23050.4
castine_inj,core_area_um2,77271.7
castine_inj,die_area_um2,79837.7
castine_inj,excepted_endpoints,24470
castine_inj,exceptions,13
castine_inj,hold_slack_ns,0.003586
castine_inj,max_delays_ns,11
castine_inj,period_ns,1
castine_inj,power_mw,176.398
castine_inj,setup_slack_ns,-0.087119
castine_inj,synth_cells,146943
castine_inj,timed_endpoints,100552
castine_inj,wire_length_um,2.04643e+06
