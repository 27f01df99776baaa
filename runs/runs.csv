run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,figure,record
slice_synth_1,hje_slice,synthesis,0,0,,,,19695,33898 cells,slice_synthesis.rst
top_synth_1,hje_top,synthesis,18,0,,,,14323,72144 cells,top_synthesis.rst
slice_place_1,hje_slice,placement,38.2,0.0,10.0,,,32445,36196 cells,slice_place.rst
top_place_0,hje_top,placement,-28.3,-44.6,0.4,,,355531,93452 cells,top_place.rst
top_place_1,hje_top,placement,-47.1,-431.7,0.2,,,355531,93629 cells,top_place.rst
top_place_2,hje_top,placement,-15.9,-24.0,1.6,,,355531,93752 cells,top_place.rst
top_place_3,hje_top,placement,2.9,0.0,-0.1,,,353389,95551 cells,top_place.rst
top_place_4,hje_top,placement,-15.5,-15.5,1.7,,,353389,93696 cells,top_place.rst
top_ir_1,hje_top,floorplan,,,,,,355531,drop 85.9 mV,top_floorplan_ir.rst
top_ir_2,hje_top,floorplan,,,,,,355531,drop 44.7 mV,top_floorplan_ir.rst
top_ir_3,hje_top,floorplan,,,,,,353389,drop 10.0 mV,top_floorplan_ir.rst
top_groute_1,hje_top,floorplan global route,,,,0,,353389,M4 994 of 1980 tracks,top_floorplan_groute.rst
slice_cts_1,hje_slice,clock tree,-291.5,-43831.2,-281.8,,,32445,46706 cells,slice_route.rst
slice_cts_2,hje_slice,clock tree,-102.2,-5176.6,-26.6,,,32445,46806 cells,slice_route.rst
slice_cts_3,hje_slice,clock tree,8.4,0.0,5.7,,,32445,42122 cells,slice_route.rst
slice_route_1,hje_slice,detailed route,4.2,0.0,7.2,,4,32445,43637 cells,slice_route.rst
slice_final_1,hje_slice,final,7.8,0.0,4.7,,0,32445,44913 cells,slice_route.rst
slice_final_2,hje_slice,final,12.8,0.0,3.9,,0,32445,44716 cells,slice_route.rst
slice_final_3,hje_slice,final,9.8,0.0,7.7,,0,32445,41297 cells,slice_route.rst
top_cts_1,hje_top,clock tree,-141.5,-3377.5,-95.5,,,353389,122534 cells,top_route.rst
top_cts_2,hje_top,clock tree,-125.7,-1917.3,4.3,,,353389,111180 cells,top_route.rst
top_groute_1,hje_top,global route,,,,2597 nets at a channel,,353389,GRT-1285,top_route.rst
top_cts_3,hje_top,clock tree,-190.0,-24683.8,0.7,,,353389,110897 cells,top_route.rst
top_groute_2,hje_top,global route,-248.3,-77645.7,1.2,181 gcell edges,,353389,131747 cells,top_route.rst
top_route_1,hje_top,detailed route,,,,181 gcell edges,34004,353389,pins blocked by the abstract,top_route.rst
top_route_2,hje_top,detailed route,-371.8,-114329.5,1.2,181 gcell edges,38535,353389,pin slots 25 nm,top_route.rst
top_route_3,hje_top,detailed route,-118.0,-31358.1,-1.6,181 gcell edges,4557,353389,130385 cells,top_route.rst
top_final_1,hje_top,final,-118.0,-31358.1,-1.6,,4512,353389,130385 cells,top_route.rst
top_final_2,hje_top,final,-158.6,-42655.0,-3.5,181 gcell edges,4312,353389,133591 cells,top_route.rst
top_cts_4,hje_top,clock tree,-100.3,-24812.1,4.0,,,353389,108308 cells,top_route.rst
top_groute_3,hje_top,global route,-111.3,-49282.8,4.2,8 congested gcells,,353389,119580 cells,top_route.rst
top_route_4,hje_top,detailed route,-76.5,-23685.8,5.6,8 congested gcells,1698,353389,density 0.50 and padding,top_route.rst
top_final_3,hje_top,final,-80.4,-25855.1,5.6,,1658,353389,119580 cells,top_route.rst
top_place_5,hje_top,placement,6.0,0.0,19.6,,,353389,98663 cells,top_rebuild.rst
top_cts_5,hje_top,clock tree,-53.7,-10322.7,2.2,,,353389,111258 cells,top_rebuild.rst
top_groute_4,hje_top,global route,-308.3,-84723.9,1.9,,,353389,127548 cells,top_rebuild.rst
top_route_5,hje_top,detailed route,-208.7,-40973.8,-0.6,,1741,353389,127548 cells,top_rebuild.rst
top_final_4,hje_top,final,-204.4,-38432.1,3.1,,1741,353389,127548 cells,top_rebuild.rst
top_place_6,hje_top,placement,-6390.6,-1473722.7,19.5,,,353389,north stations in regions,top_rebuild.rst
top_place_7,hje_top,placement,-857.8,-356290.2,19.5,,,353389,row channel divided among stations,top_rebuild.rst
top_place_8,hje_top,placement,-63.2,-464.5,19.6,,,353389,98596 cells,top_rebuild.rst
top_cts_6,hje_top,clock tree,-109.7,-24463.9,1.8,,,353389,117543 cells,top_rebuild.rst
top_groute_5,hje_top,global route,-365.9,-85075.3,-6.7,96 congested gcells,,353389,GRT report,top_rebuild.rst
top_route_6,hje_top,detailed route,-246.8,-57878.9,5.5,96 congested gcells,5778,353389,144176 cells,top_rebuild.rst
top_final_5,hje_top,final,-246.8,-61109.6,5.5,,5778,353389,144176 cells,top_rebuild.rst
top_eco_1,hje_top,ECO,,,,,6326,353389,extraction refused (1843 faults),top_rebuild.rst
top_place_9,hje_top,placement,-85.3,-544.7,19.5,,,353389,105284 cells,top_rebuild.rst
top_cts_7,hje_top,clock tree,-89.2,-25108.4,6.2,,,353389,115693 cells,top_rebuild.rst
top_groute_6,hje_top,global route,-63.4,-24876.5,-3.7,40 congested gcells,,353389,GRT report,top_rebuild.rst
top_route_7,hje_top,detailed route,-54.4,-5792.7,5.9,40 congested gcells,6301,353389,141964 cells,top_rebuild.rst
top_final_6,hje_top,final,-54.4,-5725.4,5.8,,6301,353389,141964 cells,top_rebuild.rst
top_ir_signoff_1,hje_top,sign-off ir (top_final_6),,,,,,353389,VDD 8.53% VSS 3.23% at the bumps,top_final_7.rst
top_route_7a,hje_top,detailed route,-71.3,-5976.7,3.7,,5669,353389,128445 cells,top_final_7.rst
top_cts_b,hje_top,clock tree,-4701.1,-1593514.5,-76.6,,,353389,row windows; stopped,top_final_7.rst
top_groute_d,hje_top,global route,-659.0,-83444.2,3.1,203171 overflow,,353389,channels closed; stopped,top_final_7.rst
top_final_7,hje_top,final,-89.0,-6113.1,4.5,,5889,353389,128445 cells,top_final_7.rst
top_final_8,hje_top,final,-76.9,-24374.9,-6.4,,1015,353389,127621 cells,top_final_7.rst
top_ir_4,hje_top,ir analysis (top_final_6),,,,,,353389,VDD 8.47% VSS 3.19% at the bumps (own script),top_ir_grid.rst
top_ir_5,hje_top,ir analysis (top_final_6 cells),,,,,,353389,VDD 1.20% VSS 1.36% at the bumps (new grid),top_ir_grid.rst
slice_grid_1,hje_slice,final,8.4,0.0,9.4,,0,33128,44180 cells; sign-off ir VDD 0.72% VSS 0.65%,top_ir_grid.rst
top_ir_6,hje_top,floorplan ir,,,,,,353389,VDD 1.10% VSS 1.05% (OpenROAD 0.85% 0.83%),top_ir_grid.rst
top_groute_6,hje_top,floorplan global route,,,,0 over capacity,,353389,up to 857 nets a slice on M7,top_ir_grid.rst
top_x1,hje_top,global route,-483.7,-191959.5,-65.6,,,353389,north-row drivers; stopped,top_closure_1.rst
top_x4,hje_top,detailed route,-455.5,-326156.5,-52.4,,92613,353389,drivers and station bands; stopped,top_closure_1.rst
top_x7,hje_top,detailed route,-524.1,-311875.0,-4.2,,307174,353389,drivers in 12 um of rows; stopped,top_closure_1.rst
top_x9,hje_top,detailed route,-78.2,-5126.5,8.8,,0,353389,126988 cells; 18218 hold buffers,top_closure_1.rst
top_eco_x5,hje_top,ECO,-69.5,-21019.8,1.7,,867,353389,ECO stage on top_final_8's route,top_closure_1.rst
top_eco_x9,hje_top,ECO,-87.4,-5210.3,8.8,,,353389,ECO stage on x9; slew pins 239 to 204,top_closure_1.rst
top_clock_1a,hje_top,final,-43.8,-7254.2,3.9,,333,353389,121199 cells; 13641 hold cells,top_clock_1.rst
top_clock_1b,hje_top,final,-58.7,-19867.0,-10.2,,777,353389,119532 cells; 12237 hold cells; 2W2S tree rule,top_clock_1.rst
top_clock_t1,hje_top,global route,-70.1,-24659.3,-3.0,,,353389,slices on a trunk of their own; 41144 hold cells; stopped,top_clock_1.rst
slice_final_4,hje_slice,final,5.9,0.0,9.6,,0,32445,44406 cells; sign-off setup +16.0 hold +9.4 drop 0.69%,top_closure_2.rst
top_x13,hje_top,ECO,-150.1,-50294.2,5.7,,192,353389,126307 cells; strip M8 8.75 um,top_closure_2.rst
top_x14,hje_top,detailed route,-177.0,-83137.3,-4.9,,0,353389,134496 cells; strip M8 17.5 um,top_closure_2.rst
top_final_9,hje_top,final,-176.4,-32568.1,4.1,,0,353389,125761 cells; 15976 hold buffers,top_closure_2.rst
top_x17,hje_top,global route,-969.0,-148171.6,4.6,,,353389,north slice pins buffered apart; stopped,top_closure_2.rst
top_x18,hje_top,detailed route,-55.2,-5306.8,7.6,,1198,353389,123498 cells; no station bands,top_closure_2.rst
top_x19,hje_top,global route,-224.8,-73175.8,15.4,,,353389,bands for stations alone; stopped,top_closure_2.rst
release_signoff_1,hje_top,final,-176.4,-32568.1,4.1,,0,353389,125761 cells; make signoff build of ffd1d44 (top_final_9's figures),top_closure_3.rst
top_x20,hje_top,detailed route,-661.5,-233182.0,-4.0,,14355,353389,read-data register per slice and AXI heads over their pins; stopped,top_closure_3.rst
top_x21,hje_top,global route,-1012.1,-239290.4,-17.7,1526,,353389,read-data register per slice alone; stopped,top_closure_3.rst
top_x22,hje_top,global route,-298.5,-190743.5,7.5,,,353389,AXI heads over their pins alone (repaired); stopped,top_closure_3.rst
top_x23,hje_top,final,-79.3,-11135.5,8.7,,0,353389,123149 cells; 12388 hold buffers; registered crossbar choice (89affc3),top_closure_3.rst
top_x24,hje_top,global route,-858.1,-119054.8,8.3,,,353389,x23 and the status register out of the control box (repaired); stopped,top_closure_3.rst
top_x25,hje_top,final,-38.0,-8402.6,2.9,,0,353389,122111 cells; 13747 hold buffers; south branches pulled into the strip and hold buffers pruned in the ECO (ea2bde3),top_closure_4.rst
top_x26,hje_top,final,-42.1,-8488.5,7.9,,0,353389,x25 and setup repair past the worst end after routing; dropped,top_closure_4.rst
release_signoff_2,hje_top,final,-38.0,-8402.6,2.9,,0,353389,122111 cells; make signoff build of ea2bde3 (x25's figures); sign-off setup -62.1 ps over 431 endpoints,release_signoff_2.rst
top_x27,hje_top,eco,-36.2,-1140.7,6.3,,2134,353389,x25 with the south M8 set starting with VDD and an M7 spacing rule on 915 crossing nets in the ECO; router stayed over 2000 violations; dropped,top_closure_5.rst
top_x28,hje_top,final,-6.6,-141.3,6.3,,0,353389,117479 cells; south M8 set starts with VDD; ECO reports sign-off's extraction (-61.0 ps there); sign-off setup -52.9 ps over 300 endpoints (fdf529a),top_closure_5.rst
top_x29,hje_top,final,-29.5,-7218.4,7.3,,,353389,128053 cells; strip cones and delay cells before the clocks of ready-input registers; sign-off's extraction -40.1 ps (TNS -10.6 ns) and 453 slew pins; dropped,top_closure_6.rst
top_x30,hje_top,final,-19.0,-3767.6,2.2,,0,353389,127490 cells; strip cones (5e8c78e); sign-off's extraction -34.6 ps (TNS -7.8 ns) and 542 slew pins; not signed off,top_closure_6.rst
top_x31,hje_top,final,-35.6,-6661.4,3.0,,0,353389,129051 cells; x30 with delay cells before ready-input clock gates and ready trunks held in hold repair; sign-off's extraction -40.8 ps; dropped,top_closure_6.rst
top_x32,hje_top,final,-33.6,-1319.3,6.8,,0,353389,118829 cells; pin stages with two head registers and head select copies (250c602); sign-off's extraction -35.5 ps (TNS -1.5 ns) and 520 slew pins; not signed off,top_closure_7.rst
top_x33,hje_top,final,0.5,0.0,1.2,,0,353389,115185 cells; pin stage heads moved to their pins (1e68e5d); sign-off's extraction -13.6 ps (TNS -0.06 ns) and 343 slew pins; whole sign-off run so_x33,top_closure_7.rst
slice_x34,hje_slice,final,0.3,0.0,4.6,,0,32445,44923 cells; setup pass after the hold repair (ae8ce2b); so_slice_x34 SIGNOFF PASS setup +12.1 hold +3.6,top_closure_8.rst
top_x34_first,hje_top,route,-134.4,-6598.8,-13.0,,,353389,116262 cells; mended RTL; hold repair won setup back against the scan ports (groute_repaired -243.6); stopped,top_closure_8.rst
top_x34,hje_top,final,5.7,0.0,5.5,,0,353389,115520 cells; scan ports' setup false in the hold repair (ae8ce2b); sign-off's extraction -4.3 ps and 265 slew pins; sign-off run stopped at its crossing check,top_closure_8.rst
top_x35_cts,hje_top,route,-46.2,-3015.8,5.6,,,353389,115340 cells; chain end moved in the clock-tree stage (groute_repaired -162.5); stopped,top_closure_8.rst
top_x35,hje_top,final,7.0,0.0,7.6,,0,353389,115520 cells; chain end moved in the ECO (38b106f); sign-off's extraction -0.4 ps and 265 slew pins; whole sign-off run so_x35,top_closure_8.rst
top_x36_buffers,hje_top,final,-13.3,-88.2,8.0,,0,353389,115535 cells; view_ff with a buffer in front of each early endpoint (trial on x35's ECO database); ready paths lost 25 ps of setup; dropped,top_closure_9.rst
top_x36,hje_top,final,-12.9,-21.0,8.0,,0,353389,115520 cells; view stages after the ECO (91a0630); OpenROAD one corner a session on sign-off's kind of extraction +3.6 ps setup and +3.1 ps hold at FF,top_closure_9.rst
