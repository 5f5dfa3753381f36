name,figure,value
celaeno_lpm,bench_deep_latency_cycles,13
celaeno_lpm,bench_lookup_rate,0.999
celaeno_lpm,bench_virus_from_ns,2714.3
celaeno_lpm,bench_virus_to_ns,5213.3
celaeno_lpm,cell_area_um2,6011.22
celaeno_lpm,core_area_um2,120374
celaeno_lpm,die_area_um2,121125
celaeno_lpm,excepted_endpoints,780
celaeno_lpm,exceptions,13
celaeno_lpm,hold_slack_ns,0.005025
celaeno_lpm,max_delays_ns,0.833
celaeno_lpm,multicycles,23
celaeno_lpm,period_ns,0.833
celaeno_lpm,power_mw,189.313
celaeno_lpm,setup_slack_ns,0.030835
celaeno_lpm,synth_cells,29022
celaeno_lpm,timed_endpoints,61528
celaeno_lpm,wire_length_um,456686
lpm_pipe,bench_deep_latency_cycles,13
lpm_pipe,bench_lookup_rate,0.999
lpm_pipe,bench_virus_from_ns,2714.3
lpm_pipe,bench_virus_to_ns,5213.3
lpm_pipe,cell_area_um2,1010.39
lpm_pipe,core_area_um2,12480.3
lpm_pipe,die_area_um2,12480.3
lpm_pipe,excepted_endpoints,32
lpm_pipe,exceptions,12
lpm_pipe,hold_slack_ns,0.008294
lpm_pipe,multicycles,23
lpm_pipe,period_ns,0.833
lpm_pipe,power_mw,24.7325
lpm_pipe,setup_slack_ns,0.005633
lpm_pipe,synth_cells,5449
lpm_pipe,timed_endpoints,9715
lpm_pipe,wire_length_um,91106.9
