name,figure,value
celaeno_lpm,bench_deep_latency_cycles,13
celaeno_lpm,bench_lookup_rate,0.999
celaeno_lpm,bench_virus_from_ns,2714.3
celaeno_lpm,bench_virus_to_ns,5213.3
celaeno_lpm,cell_area_um2,5730.95
celaeno_lpm,core_area_um2,120374
celaeno_lpm,die_area_um2,121125
celaeno_lpm,excepted_endpoints,540
celaeno_lpm,exceptions,9
celaeno_lpm,hold_slack_ns,0.001797
celaeno_lpm,max_delays_ns,0.833
celaeno_lpm,period_ns,0.833
celaeno_lpm,power_mw,187.616
celaeno_lpm,setup_slack_ns,0.001188
celaeno_lpm,synth_cells,25246
celaeno_lpm,timed_endpoints,57597
celaeno_lpm,wire_length_um,431120
lpm_pipe,bench_deep_latency_cycles,13
lpm_pipe,bench_lookup_rate,0.999
lpm_pipe,bench_virus_from_ns,2714.3
lpm_pipe,bench_virus_to_ns,5213.3
lpm_pipe,cell_area_um2,1010.39
lpm_pipe,core_area_um2,12480.3
lpm_pipe,die_area_um2,12480.3
lpm_pipe,excepted_endpoints,0
lpm_pipe,exceptions,4
lpm_pipe,hold_slack_ns,0.008294
lpm_pipe,period_ns,0.833
lpm_pipe,power_mw,24.7325
lpm_pipe,setup_slack_ns,0.005633
lpm_pipe,synth_cells,5449
lpm_pipe,timed_endpoints,9715
lpm_pipe,wire_length_um,91106.9
