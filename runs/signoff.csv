name,figure,value
ddc_engine,bench_divider_align_cycles,3
ddc_engine,bench_output_interval_cycles,64
ddc_engine,bench_tone_latency_cycles,20
ddc_engine,cell_area_um2,13805.7
ddc_engine,core_area_um2,37623.4
ddc_engine,die_area_um2,39424.3
ddc_engine,die_aspect,2
ddc_engine,excepted_endpoints,11950
ddc_engine,exceptions,10
ddc_engine,hold_slack_ns,0.008696
ddc_engine,max_delays_ns,1
ddc_engine,period_ns,0.714
ddc_engine,power_mw,129.671
ddc_engine,setup_slack_ns,0.032022
ddc_engine,synth_cells,82169
ddc_engine,timed_endpoints,67398
ddc_engine,wire_length_um,525652
ddc_engine_c4,bench_divider_align_cycles,3
ddc_engine_c4,bench_output_interval_cycles,64
ddc_engine_c4,bench_tone_latency_cycles,20
ddc_engine_c4,cell_area_um2,18587.8
ddc_engine_c4,core_area_um2,49044.8
ddc_engine_c4,die_area_um2,51097.7
ddc_engine_c4,die_aspect,2
ddc_engine_c4,excepted_endpoints,14770
ddc_engine_c4,exceptions,10
ddc_engine_c4,hold_slack_ns,0.009041
ddc_engine_c4,max_delays_ns,1
ddc_engine_c4,period_ns,0.714
ddc_engine_c4,power_mw,174.792
ddc_engine_c4,setup_slack_ns,0.021841
ddc_engine_c4,synth_cells,108827
ddc_engine_c4,timed_endpoints,88170
ddc_engine_c4,wire_length_um,733150
ddc_engine_c4_eco1,bench_divider_align_cycles,2
ddc_engine_c4_eco1,bench_output_interval_cycles,64
ddc_engine_c4_eco1,bench_tone_latency_cycles,20
ddc_engine_c4_eco1,cell_area_um2,18558.3
ddc_engine_c4_eco1,core_area_um2,49044.8
ddc_engine_c4_eco1,die_area_um2,51097.7
ddc_engine_c4_eco1,die_aspect,2
ddc_engine_c4_eco1,excepted_endpoints,14774
ddc_engine_c4_eco1,exceptions,10
ddc_engine_c4_eco1,hold_slack_ns,0.009277
ddc_engine_c4_eco1,max_delays_ns,1
ddc_engine_c4_eco1,period_ns,0.714
ddc_engine_c4_eco1,power_mw,175.342
ddc_engine_c4_eco1,setup_slack_ns,0.034413
ddc_engine_c4_eco1,synth_cells,107758
ddc_engine_c4_eco1,timed_endpoints,88166
ddc_engine_c4_eco1,wire_length_um,742814
ddc_engine_c4_lp,bench_divider_align_cycles,3
ddc_engine_c4_lp,bench_output_interval_cycles,64
ddc_engine_c4_lp,bench_tone_latency_cycles,20
ddc_engine_c4_lp,cell_area_um2,18020
ddc_engine_c4_lp,core_area_um2,49044.8
ddc_engine_c4_lp,die_area_um2,51097.7
ddc_engine_c4_lp,die_aspect,2
ddc_engine_c4_lp,excepted_endpoints,14770
ddc_engine_c4_lp,exceptions,10
ddc_engine_c4_lp,hold_slack_ns,0.008002
ddc_engine_c4_lp,max_delays_ns,1
ddc_engine_c4_lp,period_ns,0.714
ddc_engine_c4_lp,power_mw,136.602
ddc_engine_c4_lp,setup_slack_ns,0.003882
ddc_engine_c4_lp,synth_cells,108156
ddc_engine_c4_lp,timed_endpoints,88250
ddc_engine_c4_lp,wire_length_um,773963
