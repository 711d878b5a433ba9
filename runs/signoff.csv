name,figure,value
cotopaxi_jm,bench_fft_cycles,2888
cotopaxi_jm,cell_area_um2,11117.4
cotopaxi_jm,core_area_um2,34295.8
cotopaxi_jm,die_area_um2,35436.5
cotopaxi_jm,die_aspect,2
cotopaxi_jm,excepted_endpoints,968
cotopaxi_jm,exceptions,35
cotopaxi_jm,hold_slack_ns,0.006293
cotopaxi_jm,max_delays_ns,1.5
cotopaxi_jm,period_ns,0.888889
cotopaxi_jm,power_mw,131.985
cotopaxi_jm,setup_slack_ns,0.02964
cotopaxi_jm,synth_cells,70081
cotopaxi_jm,timed_endpoints,46638
cotopaxi_jm,wire_length_um,489485
