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
