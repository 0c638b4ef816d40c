run,level,stage reached,pe_count,cells,utilization_pct,wns_ns,tns_ns,hold_wns_ns,overflow,drc,area_um2,record
rsdec_synth_1,ifl_rsdec,synthesis,25,13618,52.1,0.000,0.000,,,,232470,rsdec_synth_1.rst
rsdec_place_1,ifl_rsdec,detailed placement,25,14647,57.3,0.000,0.000,-0.477,0.0996,,255578,rsdec_place_1.rst
top_synth_1,matariki_ifl,synthesis,,9619,,,,,,,,rsdec_synth_1.rst
rsdec_place_2,ifl_rsdec,detailed placement,24,15955,64.1,0.000,0.000,-0.487,0.0988,,285968,rsdec_place_2.rst
rsdec_route_1,ifl_rsdec,GDS and whole sign-off,24,,65.4,0.000,0.000,0.043,0,0,291468,rsdec_route_1.rst
rsdec_route_2,ifl_rsdec,GDS and whole sign-off (OPEN),24,16190,65.3,0.000,0.000,0.065,0,0,291313,rsdec_route_2.rst
top_place_1,matariki_ifl,detailed placement (stitched),,11881,45.3,1.022,0.000,-1.486,,,221896,top_place_1.rst
top_route_1,matariki_ifl,GDS and whole sign-off (FAIL),,13249,55.3,-1.406,-8.091,-2.150,0,1123757,239365,top_route_1.rst
top_route_2,matariki_ifl,GDS and whole sign-off (FAIL),,13263,55.4,-1.343,-7.942,-2.130,0,266254,240475,top_route_2.rst
rsdec_route_3,ifl_rsdec,GDS with fill and whole sign-off (PASS),24,16190,65.3,0.000,0.000,0.065,0,0,291313,rsdec_route_3.rst
top_route_3,matariki_ifl,GDS and whole sign-off (unfinished at the deadline),,,,-1.148,-2.382,0.039,0,,,top_route_3.rst
top_route_4,matariki_ifl,GDS with fill and whole sign-off (PASS),,14036,55.7,0.000,0.000,0.009,0,0,247869,top_route_4.rst
rsdec_route_4,ifl_rsdec,GDS with fill and whole sign-off (PASS),25,14881,47.2,0.000,0.000,0.060,2,0,210469,rsdec_route_4.rst
top_route_5,matariki_ifl,GDS with fill and whole sign-off (PASS; one own check open),,13956,55.9,0.000,0.000,0.033,0,0,247945,top_route_5.rst
top_route_6,matariki_ifl,GDS with fill and whole sign-off (PASS),,13965,55.7,0.000,0.000,0.052,0,0,247687,top_route_6.rst
rsdec_route_5,ifl_rsdec,GDS with fill and whole sign-off (PASS),25,15106,58.8,0.000,0.000,0.066,0,0,213145,rsdec_route_5.rst
top_route_7,matariki_ifl,GDS with fill and whole sign-off (PASS after drc lvs levels power and ir ran again),,14937,56.3,0.000,0.000,0.067,0,0,260397,top_route_7.rst
rsdec_route_6,ifl_rsdec,GDS with fill and whole sign-off (PASS),25,15131,59.1,0.000,0.000,0.077,0,0,214094,rsdec_route_6.rst
top_route_8,matariki_ifl,GDS with fill and whole sign-off (PASS),,15707,57.5,0.000,0.000,0.052,0,0,286546,top_route_8.rst
top_route_9,matariki_ifl,GDS with fill and whole sign-off (PASS),,14697,57.2,0.000,0.000,0.059,0,0,279278,top_route_9.rst
loop_model_1,VCXO loop model,closed-loop model of releases 1.3 and 1.4 (release 1.3 unstable; release 1.4 meets every case),,,,,,,,,,loop_model_1.rst
top_route_10,matariki_ifl,GDS with fill and whole sign-off (PASS; 529 hold cells open),,15892,57.8,0.000,0.000,0.059,0,0,294089,top_route_10.rst
rsdec_route_7,ifl_rsdec,GDS with fill and whole sign-off (PASS),25,15148,59.0,0.000,0.000,0.076,0,0,213862,rsdec_route_7.rst
top_route_11,matariki_ifl,GDS with fill and whole sign-off (PASS; 559 hold cells and one clock net's slew open),,15858,57.8,0.000,0.000,0.063,0,0,293470,top_route_11.rst
top_route_12,matariki_ifl,GDS with fill and whole sign-off (PASS; own clock-slew check failed at the five clock pads' receivers),,15712,57.8,0.000,0.000,0.055,0,0,292427,top_route_12.rst
