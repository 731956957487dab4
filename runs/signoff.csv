name,figure,value
l15_bank,bench_fills_per_cycle,0.5
l15_bank,bench_fills_per_cycle_one_chunk,0.5
l15_bank,bench_hit_latency_cycles,6
l15_bank,bench_hits_per_cycle,4
l15_bank,cell_area_um2,4597.1
l15_bank,core_area_um2,16107
l15_bank,die_area_um2,20001
l15_bank,excepted_endpoints,0
l15_bank,exceptions,1
l15_bank,hold_slack_ns,0.009744
l15_bank,period_ns,0.909
l15_bank,power_mw,59.071
l15_bank,setup_slack_ns,0.06215
l15_bank,synth_cells,23358
l15_bank,timed_endpoints,36599
l15_bank,wire_length_um,236815
