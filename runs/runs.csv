run,date,commit,stage reached,wns_ps,tns_ps,hold_wns_ps,overflow,drc_count,cell_area_um2,cells,note
000,2026-12-22,c6b1a44,3_place,-11.1,-80.0,-12.2,,,11772,70413,placement as handed over; hold is at FF before the tree
001,2026-12-22,79e15a0,4_cts,-30.6,-553.6,-59.4,,,13406,,test_mode setup left out after the tree; align entry gates delayed; 14008 hold buffers
002,2026-12-22,d46d1bb,5_1_grt (running),-335.0,-52110.8,-181.2,0,,,,global route with 0.25 on M2 to M7; setup repair on global-route parasitics still running at 06:38
