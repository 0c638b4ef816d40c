name,figure,value
ifl_rsdec,bench_coded_mbps,921.6
ifl_rsdec,bench_sample_mbps,737.28
ifl_rsdec,cell_area_um2,213862
ifl_rsdec,core_area_um2,446342
ifl_rsdec,die_area_um2,456000
ifl_rsdec,excepted_endpoints,0
ifl_rsdec,exceptions,4
ifl_rsdec,hold_slack_ns,0.075843
ifl_rsdec,period_ns,8.6806
ifl_rsdec,power_mw,6.95489
ifl_rsdec,setup_slack_ns,2.64327
ifl_rsdec,synth_cells,13828
ifl_rsdec,timed_endpoints,7020
ifl_rsdec,wire_length_um,524127
ifl_rsdec-eco,bench_coded_mbps,921.6
ifl_rsdec-eco,bench_sample_mbps,737.28
ifl_rsdec-eco,cell_area_um2,214094
ifl_rsdec-eco,core_area_um2,446342
ifl_rsdec-eco,die_area_um2,456000
ifl_rsdec-eco,excepted_endpoints,0
ifl_rsdec-eco,exceptions,4
ifl_rsdec-eco,hold_slack_ns,0.07704
ifl_rsdec-eco,period_ns,8.6806
ifl_rsdec-eco,power_mw,7.06962
ifl_rsdec-eco,setup_slack_ns,2.62751
ifl_rsdec-eco,synth_cells,13617
ifl_rsdec-eco,timed_endpoints,7014
ifl_rsdec-eco,wire_length_um,512340
matariki_ifl,bench_coded_mbps,921.6
matariki_ifl,bench_sample_mbps,737.28
matariki_ifl,cell_area_um2,292427
matariki_ifl,core_area_um2,2.18136e+06
matariki_ifl,die_area_um2,5.1792e+06
matariki_ifl,excepted_endpoints,1076
matariki_ifl,exceptions,36
matariki_ifl,hold_slack_ns,0.054945
matariki_ifl,max_delays_ns,8.68
matariki_ifl,multicycles,2
matariki_ifl,period_ns,8.6806
matariki_ifl,power_mw,84.5999
matariki_ifl,setup_slack_ns,0.109811
matariki_ifl,synth_cells,10131
matariki_ifl,timed_endpoints,19025
matariki_ifl,wire_length_um,1.38527e+06
matariki_ifl-eco,bench_coded_mbps,921.6
matariki_ifl-eco,bench_sample_mbps,737.28
matariki_ifl-eco,cell_area_um2,279278
matariki_ifl-eco,core_area_um2,2.18136e+06
matariki_ifl-eco,die_area_um2,5.1792e+06
matariki_ifl-eco,excepted_endpoints,1074
matariki_ifl-eco,exceptions,34
matariki_ifl-eco,hold_slack_ns,0.059477
matariki_ifl-eco,max_delays_ns,8.68
matariki_ifl-eco,multicycles,-1
matariki_ifl-eco,period_ns,8.6806
matariki_ifl-eco,power_mw,83.7119
matariki_ifl-eco,setup_slack_ns,0.119286
matariki_ifl-eco,synth_cells,9286
matariki_ifl-eco,timed_endpoints,18483
matariki_ifl-eco,wire_length_um,1.30819e+06
