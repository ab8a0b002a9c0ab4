name,figure,value
sample_queue,bench_backlog_samples_per_cycle,4
sample_queue,bench_drain_samples_per_cycle,4
sample_queue,bench_ingest_records_per_cycle,4
sample_queue,bench_latency_cycles,8
sample_queue,cell_area_um2,8857.67
sample_queue,core_area_um2,25363
sample_queue,die_area_um2,28080.6
sample_queue,excepted_endpoints,130
sample_queue,exceptions,9
sample_queue,hold_slack_ns,0.01174
sample_queue,max_delays_ns,0.909
sample_queue,period_ns,0.909
sample_queue,power_mw,95.1243
sample_queue,setup_slack_ns,0.03048
sample_queue,synth_cells,47884
sample_queue,timed_endpoints,47862
sample_queue,wire_length_um,492773
sample_queue-2.3,bench_backlog_samples_per_cycle,4
sample_queue-2.3,bench_drain_samples_per_cycle,4
sample_queue-2.3,bench_ingest_records_per_cycle,4
sample_queue-2.3,bench_latency_cycles,8
sample_queue-2.3,cell_area_um2,8960.26
sample_queue-2.3,core_area_um2,25363
sample_queue-2.3,die_area_um2,28080.6
sample_queue-2.3,excepted_endpoints,130
sample_queue-2.3,exceptions,9
sample_queue-2.3,hold_slack_ns,0.013131
sample_queue-2.3,max_delays_ns,0.909
sample_queue-2.3,period_ns,0.909
sample_queue-2.3,power_mw,95.3755
sample_queue-2.3,setup_slack_ns,0.023275
sample_queue-2.3,synth_cells,48214
sample_queue-2.3,timed_endpoints,47866
sample_queue-2.3,wire_length_um,493278
sample_queue-eco,bench_backlog_samples_per_cycle,4
sample_queue-eco,bench_drain_samples_per_cycle,4
sample_queue-eco,bench_ingest_records_per_cycle,4
sample_queue-eco,bench_latency_cycles,8
sample_queue-eco,cell_area_um2,8654.09
sample_queue-eco,core_area_um2,25363
sample_queue-eco,die_area_um2,28080.6
sample_queue-eco,excepted_endpoints,130
sample_queue-eco,exceptions,9
sample_queue-eco,hold_slack_ns,0.014269
sample_queue-eco,max_delays_ns,1
sample_queue-eco,period_ns,1
sample_queue-eco,power_mw,84.4216
sample_queue-eco,setup_slack_ns,0.018274
sample_queue-eco,synth_cells,48773
sample_queue-eco,timed_endpoints,47236
sample_queue-eco,wire_length_um,490883
sample_queue-metal,bench_backlog_samples_per_cycle,4
sample_queue-metal,bench_drain_samples_per_cycle,4
sample_queue-metal,bench_ingest_records_per_cycle,4
sample_queue-metal,bench_latency_cycles,8
sample_queue-metal,cell_area_um2,8857.67
sample_queue-metal,core_area_um2,25363
sample_queue-metal,die_area_um2,28080.6
sample_queue-metal,excepted_endpoints,130
sample_queue-metal,exceptions,9
sample_queue-metal,hold_slack_ns,0.01174
sample_queue-metal,max_delays_ns,0.909
sample_queue-metal,period_ns,0.909
sample_queue-metal,power_mw,95.2489
sample_queue-metal,setup_slack_ns,0.03048
sample_queue-metal,synth_cells,47926
sample_queue-metal,timed_endpoints,47866
sample_queue-metal,wire_length_um,493368
