run,level,stage reached,cells,cell area um2,utilization %,WNS ps,TNS ps,hold ps,overflow,DRC,note
slice_synth_1,pcr_slice,synthesis,36676,5310,,+4 (estimate),,,,,first whole slice RTL
slice_floorplan_1,pcr_slice,floorplan,36676,5956,80.1,,,,,,outline 120 x 130.68 um too small
slice_synth_2,pcr_slice,synthesis,37114,5338,,+1 (estimate),,,,,RTL update
slice_floorplan_2,pcr_slice,floorplan,37114,5983,54.2,,,,,,outline 148.284 x 130.68 um
slice_place_1,pcr_slice,failed at check_placement,,,,,,,,,32 taps under band blockages
slice_place_2,pcr_slice,placement,39862,6209,56.2,+22.1,0,-6.5 (ideal clocks),0 (4.3% of die over 100%),not run,scan stitched and equivalent
slice_synth_3,pcr_slice,synthesis,40867,5867,,+5 (estimate),,,,,RTL update; 9692 flops
slice_place_3,pcr_slice,placement,44116,6817,61.8,+41.6,0,-6.5 (ideal clocks),0 (3.8% of die over 100%),not run,floorplan at 59.6%; scan stitched and equivalent
top_synth_1,pcr_top,synthesis,20415,3577,,-98 (estimate),,,,,slice and PLL as black boxes
top_synth_2,pcr_top,synthesis,21349,3592,,-14 (estimate),,,,,with the placed slice's views
top_floorplan_1,pcr_top,failed at check_setup,21349,,,,,,,,lock synchronizers listed as unconstrained
top_place_1,pcr_top,placement,23823,4314,23.8,+27.7 registers,,-6.5 (ideal clocks),not run,not run,run-time lock constraint; forwarded clock ports -107 ns before the tree
top_place_2,pcr_top,placement,23754,4309,23.7,+92.1 registers,,-6.5 (ideal clocks),not run,not run,committed constraints; forwarded clock ports -117 ns before the tree
top_place_3,pcr_top,placement,23793,4308,23.7,+156.5 registers,,-6.5 (ideal clocks),not run,not run,rebuilt from clean on the views of slice_place_3
