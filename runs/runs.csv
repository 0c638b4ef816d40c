run,level,stage reached,pe_count,cells,utilization_pct,wns_ns,tns_ns,hold_wns_ns,overflow,drc,area_um2,record
rsdec_synth_1,ifl_rsdec,synthesis,25,13618,52.1,0.000,0.000,,,,232470,rsdec_synth_1.rst
rsdec_place_1,ifl_rsdec,detailed placement,25,14647,57.3,0.000,0.000,-0.477,0.0996,,255578,rsdec_place_1.rst
