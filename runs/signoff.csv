name,figure,value
willet_fec,bench_block_cycles,5169
willet_fec,cell_area_um2,22008.2
willet_fec,core_area_um2,89934.1
willet_fec,die_area_um2,92565.5
willet_fec,excepted_endpoints,462
willet_fec,exceptions,9
willet_fec,hold_slack_ns,0.005079
willet_fec,max_delays_ns,11.111
willet_fec,period_ns,1.111
willet_fec,power_mw,118.016
willet_fec,setup_slack_ns,0.022123
willet_fec,synth_cells,125640
willet_fec,timed_endpoints,134953
willet_fec,wire_length_um,1.43918e+06
