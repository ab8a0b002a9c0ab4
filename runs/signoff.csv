name,figure,value
sample_queue,bench_drain_samples_per_cycle,4
sample_queue,bench_ingest_records_per_cycle,4
sample_queue,bench_latency_cycles,8
sample_queue,cell_area_um2,8885.68
sample_queue,core_area_um2,25363
sample_queue,die_area_um2,28080.6
sample_queue,excepted_endpoints,130
sample_queue,exceptions,9
sample_queue,hold_slack_ns,0.013737
sample_queue,max_delays_ns,1
sample_queue,period_ns,1
sample_queue,power_mw,85.6022
sample_queue,setup_slack_ns,0.034756
sample_queue,synth_cells,47188
sample_queue,timed_endpoints,46668
sample_queue,wire_length_um,479258
