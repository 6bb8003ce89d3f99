name,figure,value
ccd,bench_codeword_cycles,2048
ccd,bench_latency_cycles,2006
ccd,cell_area_um2,16244.3
ccd,core_area_um2,31927.4
ccd,die_area_um2,32766.3
ccd,excepted_endpoints,340
ccd,exceptions,12
ccd,hold_slack_ns,0.006924
ccd,max_delays_ns,4.146
ccd,period_ns,0.689655
ccd,power_mw,225.64
ccd,setup_slack_ns,0.073222
ccd,synth_cells,74535
ccd,timed_endpoints,105830
ccd,wire_length_um,616902
