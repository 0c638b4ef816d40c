name,figure,value
ifl_rsdec,bench_coded_mbps,921.6
ifl_rsdec,bench_sample_mbps,737.28
ifl_rsdec,cell_area_um2,241825
ifl_rsdec,core_area_um2,446342
ifl_rsdec,die_area_um2,456000
ifl_rsdec,excepted_endpoints,0
ifl_rsdec,exceptions,4
ifl_rsdec,hold_slack_ns,0.06452
ifl_rsdec,period_ns,8.6806
ifl_rsdec,power_mw,7.22328
ifl_rsdec,setup_slack_ns,2.50995
ifl_rsdec,synth_cells,14677
ifl_rsdec,timed_endpoints,9222
ifl_rsdec,wire_length_um,622967
