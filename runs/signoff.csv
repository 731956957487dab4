name,figure,value
l15,bench_fills_per_cycle,0.5
l15,bench_fills_per_cycle_one_chunk,0.5
l15,bench_hit_latency_cycles,6
l15,bench_hits_per_cycle,4
l15,cell_area_um2,9134.15
l15,core_area_um2,57608.5
l15,die_area_um2,122145
l15,excepted_endpoints,15546
l15,exceptions,10
l15,hold_slack_ns,0.006582
l15,max_delays_ns,0.909
l15,period_ns,0.909
l15,power_mw,271.759
l15,setup_slack_ns,0.033778
l15,synth_cells,36967
l15,timed_endpoints,83909
l15,wire_length_um,1.27985e+06
l15_bank,bench_fills_per_cycle,0.5
l15_bank,bench_fills_per_cycle_one_chunk,0.5
l15_bank,bench_hit_latency_cycles,6
l15_bank,bench_hits_per_cycle,4
l15_bank,cell_area_um2,4396.51
l15_bank,core_area_um2,16107
l15_bank,die_area_um2,20001
l15_bank,excepted_endpoints,0
l15_bank,exceptions,1
l15_bank,hold_slack_ns,0.005037
l15_bank,period_ns,0.909
l15_bank,power_mw,58.9344
l15_bank,setup_slack_ns,0.060432
l15_bank,synth_cells,23349
l15_bank,timed_endpoints,36599
l15_bank,wire_length_um,231117
