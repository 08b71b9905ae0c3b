name,figure,value
contagem_fma-base,bench_cycles,22330
contagem_fma-base,bench_full_line_latency_cycles,8
contagem_fma-base,bench_requests_per_cycle,1
contagem_fma-base,bench_writes_per_cycle,1
contagem_fma-base,cell_area_um2,10383.5
contagem_fma-base,core_area_um2,26714.1
contagem_fma-base,die_area_um2,27439.5
contagem_fma-base,excepted_endpoints,5038
contagem_fma-base,exceptions,6
contagem_fma-base,hold_slack_ns,0.012425
contagem_fma-base,max_delays_ns,3.452
contagem_fma-base,period_ns,0.952
contagem_fma-base,power_mw,144.408
contagem_fma-base,setup_slack_ns,0.066682
contagem_fma-base,synth_cells,50714
contagem_fma-base,timed_endpoints,70830
contagem_fma-base,wire_length_um,527069
contagem_fma-base-metal,bench_cycles,22330
contagem_fma-base-metal,bench_full_line_latency_cycles,8
contagem_fma-base-metal,bench_requests_per_cycle,1
contagem_fma-base-metal,bench_writes_per_cycle,1
contagem_fma-base-metal,cell_area_um2,10004.3
contagem_fma-base-metal,core_area_um2,26714.1
contagem_fma-base-metal,die_area_um2,27439.5
contagem_fma-base-metal,excepted_endpoints,4908
contagem_fma-base-metal,exceptions,6
contagem_fma-base-metal,hold_slack_ns,0.012299
contagem_fma-base-metal,max_delays_ns,3.452
contagem_fma-base-metal,period_ns,0.952
contagem_fma-base-metal,power_mw,143.54
contagem_fma-base-metal,setup_slack_ns,0.064096
contagem_fma-base-metal,synth_cells,48660
contagem_fma-base-metal,timed_endpoints,69698
contagem_fma-base-metal,wire_length_um,499314
contagem_fma-final,bench_cycles,22128
contagem_fma-final,bench_full_line_latency_cycles,8
contagem_fma-final,bench_requests_per_cycle,0.999
contagem_fma-final,bench_writes_per_cycle,1
contagem_fma-final,cell_area_um2,10743.1
contagem_fma-final,core_area_um2,26714.1
contagem_fma-final,die_area_um2,27439.5
contagem_fma-final,excepted_endpoints,5164
contagem_fma-final,exceptions,6
contagem_fma-final,hold_slack_ns,0.012088
contagem_fma-final,max_delays_ns,3.452
contagem_fma-final,period_ns,0.952
contagem_fma-final,power_mw,145.949
contagem_fma-final,setup_slack_ns,0.068273
contagem_fma-final,synth_cells,53604
contagem_fma-final,timed_endpoints,72046
contagem_fma-final,wire_length_um,555335
contagem_fma-final-metal,bench_cycles,22100
contagem_fma-final-metal,bench_full_line_latency_cycles,8
contagem_fma-final-metal,bench_requests_per_cycle,1
contagem_fma-final-metal,bench_writes_per_cycle,1
contagem_fma-final-metal,cell_area_um2,10716.5
contagem_fma-final-metal,core_area_um2,26714.1
contagem_fma-final-metal,die_area_um2,27439.5
contagem_fma-final-metal,excepted_endpoints,5116
contagem_fma-final-metal,exceptions,6
contagem_fma-final-metal,hold_slack_ns,0.012761
contagem_fma-final-metal,max_delays_ns,3.452
contagem_fma-final-metal,period_ns,0.952
contagem_fma-final-metal,power_mw,146.069
contagem_fma-final-metal,setup_slack_ns,0.062856
contagem_fma-final-metal,synth_cells,53229
contagem_fma-final-metal,timed_endpoints,71914
contagem_fma-final-metal,wire_length_um,559325
