name,figure,value
ddc_engine,bench_divider_align_cycles,2
ddc_engine,bench_output_interval_cycles,64
ddc_engine,bench_tone_latency_cycles,19
ddc_engine,cell_area_um2,13932.6
ddc_engine,core_area_um2,37623.4
ddc_engine,die_area_um2,39424.3
ddc_engine,excepted_endpoints,11718
ddc_engine,exceptions,10
ddc_engine,hold_slack_ns,0.010008
ddc_engine,max_delays_ns,1
ddc_engine,period_ns,0.714
ddc_engine,power_mw,130.008
ddc_engine,setup_slack_ns,0.010384
ddc_engine,synth_cells,82792
ddc_engine,timed_endpoints,66438
ddc_engine,wire_length_um,497010
