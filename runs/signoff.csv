name,figure,value
ccd,bench_codeword_cycles,2048
ccd,bench_latency_cycles,2006
ccd,cell_area_um2,15692.1
ccd,core_area_um2,31927.4
ccd,die_area_um2,32766.3
ccd,excepted_endpoints,337
ccd,exceptions,14
ccd,hold_slack_ns,0.004613
ccd,max_delays_ns,13.546
ccd,period_ns,0.689655
ccd,power_mw,225.011
ccd,setup_slack_ns,0.024497
ccd,synth_cells,74710
ccd,timed_endpoints,105830
ccd,wire_length_um,605733
ccd_1600,bench_codeword_cycles,2048
ccd_1600,bench_latency_cycles,2006
ccd_1600,cell_area_um2,15740.2
ccd_1600,core_area_um2,31927.4
ccd_1600,die_area_um2,32766.3
ccd_1600,excepted_endpoints,337
ccd_1600,exceptions,14
ccd_1600,hold_slack_ns,0.004901
ccd_1600,max_delays_ns,13.482
ccd_1600,period_ns,0.625
ccd_1600,power_mw,244.152
ccd_1600,setup_slack_ns,0.04306
ccd_1600,synth_cells,74826
ccd_1600,timed_endpoints,105830
ccd_1600,wire_length_um,605080
ccd_eco,bench_codeword_cycles,2048
ccd_eco,bench_latency_cycles,2006
ccd_eco,cell_area_um2,15732.1
ccd_eco,core_area_um2,31927.4
ccd_eco,die_area_um2,32766.3
ccd_eco,excepted_endpoints,337
ccd_eco,exceptions,14
ccd_eco,hold_slack_ns,0.004613
ccd_eco,max_delays_ns,13.546
ccd_eco,period_ns,0.689655
ccd_eco,power_mw,225.013
ccd_eco,setup_slack_ns,0.024497
ccd_eco,synth_cells,74753
ccd_eco,timed_endpoints,105830
ccd_eco,wire_length_um,607667
ccd_r12,bench_codeword_cycles,2048
ccd_r12,bench_latency_cycles,2006
ccd_r12,cell_area_um2,15744
ccd_r12,core_area_um2,31927.4
ccd_r12,die_area_um2,32766.3
ccd_r12,excepted_endpoints,337
ccd_r12,exceptions,14
ccd_r12,hold_slack_ns,0.004572
ccd_r12,max_delays_ns,13.546
ccd_r12,period_ns,0.689655
ccd_r12,power_mw,225.017
ccd_r12,setup_slack_ns,0.009108
ccd_r12,synth_cells,75200
ccd_r12,timed_endpoints,105830
ccd_r12,wire_length_um,608048
ccd_r12_1600,bench_codeword_cycles,2048
ccd_r12_1600,bench_latency_cycles,2006
ccd_r12_1600,cell_area_um2,15749.6
ccd_r12_1600,core_area_um2,31927.4
ccd_r12_1600,die_area_um2,32766.3
ccd_r12_1600,excepted_endpoints,337
ccd_r12_1600,exceptions,14
ccd_r12_1600,hold_slack_ns,0.005098
ccd_r12_1600,max_delays_ns,13.482
ccd_r12_1600,period_ns,0.625
ccd_r12_1600,power_mw,244.154
ccd_r12_1600,setup_slack_ns,0.028088
ccd_r12_1600,synth_cells,75200
ccd_r12_1600,timed_endpoints,105830
ccd_r12_1600,wire_length_um,605357
ccd_r13,bench_codeword_cycles,2048
ccd_r13,bench_latency_cycles,2006
ccd_r13,cell_area_um2,16074.3
ccd_r13,core_area_um2,31927.4
ccd_r13,die_area_um2,32766.3
ccd_r13,excepted_endpoints,328
ccd_r13,exceptions,10
ccd_r13,hold_slack_ns,0.005758
ccd_r13,max_delays_ns,3.546
ccd_r13,period_ns,0.689655
ccd_r13,power_mw,225.512
ccd_r13,setup_slack_ns,0.032387
ccd_r13,synth_cells,76477
ccd_r13,timed_endpoints,106466
ccd_r13,wire_length_um,615607
ccd_r13_1600,bench_codeword_cycles,2048
ccd_r13_1600,bench_latency_cycles,2006
ccd_r13_1600,cell_area_um2,15997.5
ccd_r13_1600,core_area_um2,31927.4
ccd_r13_1600,die_area_um2,32766.3
ccd_r13_1600,excepted_endpoints,328
ccd_r13_1600,exceptions,10
ccd_r13_1600,hold_slack_ns,0.005665
ccd_r13_1600,max_delays_ns,3.482
ccd_r13_1600,period_ns,0.625
ccd_r13_1600,power_mw,244.288
ccd_r13_1600,setup_slack_ns,0.023468
ccd_r13_1600,synth_cells,76635
ccd_r13_1600,timed_endpoints,106466
ccd_r13_1600,wire_length_um,613567
ccd_top,bench_codeword_cycles,2048
ccd_top,bench_latency_cycles,2012
ccd_top,cell_area_um2,213.291
ccd_top,core_area_um2,60133.8
ccd_top,die_area_um2,61233.9
ccd_top,excepted_endpoints,0
ccd_top,exceptions,2
ccd_top,hold_slack_ns,0.009411
ccd_top,period_ns,0.689655
ccd_top,power_mw,226.118
ccd_top,setup_slack_ns,0.256999
ccd_top,synth_cells,781
ccd_top,timed_endpoints,1070
ccd_top,wire_length_um,14067.1
ccd_top_1600,bench_codeword_cycles,2048
ccd_top_1600,bench_latency_cycles,2013
ccd_top_1600,cell_area_um2,216.63
ccd_top_1600,core_area_um2,60133.8
ccd_top_1600,die_area_um2,61233.9
ccd_top_1600,excepted_endpoints,0
ccd_top_1600,exceptions,2
ccd_top_1600,hold_slack_ns,0.005023
ccd_top_1600,period_ns,0.625
ccd_top_1600,power_mw,244.942
ccd_top_1600,setup_slack_ns,0.239775
ccd_top_1600,synth_cells,781
ccd_top_1600,timed_endpoints,1070
ccd_top_1600,wire_length_um,14064.3
