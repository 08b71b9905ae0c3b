name,figure,value
contagem_fma-base,bench_cycles,22428
contagem_fma-base,bench_full_line_latency_cycles,8
contagem_fma-base,bench_requests_per_cycle,0.997
contagem_fma-base,bench_writes_per_cycle,1
contagem_fma-base,cell_area_um2,10267.9
contagem_fma-base,core_area_um2,26714.1
contagem_fma-base,die_area_um2,27439.5
contagem_fma-base,excepted_endpoints,4778
contagem_fma-base,exceptions,6
contagem_fma-base,hold_slack_ns,0.014853
contagem_fma-base,max_delays_ns,3.452
contagem_fma-base,period_ns,0.952
contagem_fma-base,power_mw,157.404
contagem_fma-base,setup_slack_ns,0.07288
contagem_fma-base,synth_cells,47122
contagem_fma-base,timed_endpoints,68774
contagem_fma-base,wire_length_um,466457
contagem_fma-final,bench_cycles,22100
contagem_fma-final,bench_full_line_latency_cycles,8
contagem_fma-final,bench_requests_per_cycle,1
contagem_fma-final,bench_writes_per_cycle,1
contagem_fma-final,cell_area_um2,10937.5
contagem_fma-final,core_area_um2,26714.1
contagem_fma-final,die_area_um2,27439.5
contagem_fma-final,excepted_endpoints,4946
contagem_fma-final,exceptions,6
contagem_fma-final,hold_slack_ns,0.014427
contagem_fma-final,max_delays_ns,3.452
contagem_fma-final,period_ns,0.952
contagem_fma-final,power_mw,158.067
contagem_fma-final,setup_slack_ns,0.073135
contagem_fma-final,synth_cells,51873
contagem_fma-final,timed_endpoints,71150
contagem_fma-final,wire_length_um,511731
