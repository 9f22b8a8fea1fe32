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
slice_cts_1,pcr_slice,clock tree,50839,,,+28.8,0,+19.9,,,32 coarse slots; memories on leaf nets break the clock slew limit (204 ps at SS)
slice_route_1,pcr_slice,failed at detailed route,51458,7486,67.8,+26.3 (global route),0,+20.0,0,254 router markers,memory pins crossed by M5 tracks
slice_final_1,pcr_slice,final,49043,7310,66.2,+45.0,0,+14.0,0,0 router markers,32 coarse slots; memory pin columns cleared
slice_final_2,pcr_slice,final and GDS,42299,6267,56.8,+37.5,0,+10.7,0,0 router markers and 0 sign-off DRC markers,16 coarse slots; first whole sign-off: n-wells without taps and unbuffered inputs
slice_final_3,pcr_slice,final and GDS,43225,6401,58.0,+35.7,0,+12.3,0,0 router markers and 0 sign-off DRC markers,taps in the gaps between blockages and input buffers; second whole sign-off: all layout checks' own items pass
slice_final_4,pcr_slice,final and GDS,42431,6312,56.1,+46.7,0,+14.5,0,0 router markers and 0 sign-off DRC markers,outline 145.8 um wide for 54.0% at the start; whole sign-off recorded in signoff.csv
top_place_4,pcr_top,placement,26650,,,+69.9 registers,,,not run,not run,357.76 x 272 um on the routed slice's views
top_cts_1,pcr_top,clock tree,28084,4505,24.9,+10.6,0,+20.0,,,clk_axi 200 ps ahead of clk_core until a 7-stage delay line behind its gate; forwarded clock ports on their own leaf-level buffers
top_route_1,pcr_top,failed at detailed route,30395,4671,25.8,+11.2 (global route),0,+20.0,0,646 router markers,slices 48 nm off the top's M6 tracks
top_final_1,pcr_top,final and GDS,30426,4658,25.7,+12.1,0,+17.9,0,0 router markers,slices on a 0.192 um grid; crossing skew 31.1 ps at SS with the delay line sized at the clock tree
top_final_2,pcr_top,final and GDS,30495,4668,25.8,+16.4,0,+17.8,0,0 router markers,delay line sized again on the global routes; crossing skew 7.6 ps at SS
top_final_3,pcr_top,final and GDS,35306,5080.9,28.5,+0.7,0,+18.9,0,0 router markers,port nets renamed; output buffers; shift hold in a second mode whose port budgets came out of zero arrival; M7 straps at 2.7 um and M8 and M9 of 2 um at 6 um; sign-off setup -0.1 ps on scan_in[18]
top_final_4,pcr_top,final and GDS,31741,4759.7,26.7,+11.9,0,+17.5,0,0 router markers,shift scenes defined before their constraints; sign-off setup +32.6 ps and hold +16.4 ps; crossing skew 14.8 ps at SS
slice_final_5,pcr_slice,final and GDS,42311,6327,56.2,+47.0,0,+15.7,0,0 router markers,M6 supply rows at 5.4 um a rail; sign-off setup +59.5 ps and hold +17.1 ps; own drop 0.60%
top_final_5,pcr_top,final and GDS,32386,4830.7,27.1,+8.4,0,+19.3,0,0 router markers,M6 to M7 vias at 0.078 um cut pitch over the 5.4 um slice rows; sign-off setup +29.7 ps and hold +18.5 ps; drop 1.51% VDD and 1.27% VSS; DRC pass
slice_final_6,pcr_slice,final and GDS,42731,6357.4,56.5,+43.3,0,+12.0,0,0 router markers,release 1.1: migration start beside insertions; sign-off setup +53.9 ps and hold +14.9 ps; own drop 0.62% VDD and 0.75% VSS on the slice bench's throughput run
top_final_6,pcr_top,final and GDS,32784,4853.7,27.2,+8.0,0,+18.3,0,0 router markers,release 1.1 on the new slice views; sign-off setup +28.9 ps and hold +0.3 ps (clk_axi_out window in shift at SS); drop with the slice 2.21% VDD and 2.09% VSS
top_final_7,pcr_top,final and GDS,32404,4827.0,27.0,+8.0,0,+18.3,0,0 router markers,scan branch of the AXI gate sized in the clock-tree and global route stages; sign-off timing only (so_top_t): clk_axi_out in shift at SS hold +60.3 ps and setup side +61.0 ps; setup +29.1 ps and hold +17.8 ps
slice_final_7,pcr_slice,final and GDS,42563,6355.6,56.5,+36.9,0,+17.8,0,0 router markers,release 1.2: full search kept beside later openings during a migration; sign-off setup +44.1 ps and hold +16.5 ps; own drop 0.65% VDD and 0.68% VSS; SIGNOFF PASS (mutants 27 of 30 and 17 of 20)
top_final_8,pcr_top,final and GDS,31344,4740.3,26.6,+10.8,0,+19.0,0,0 router markers,release 1.2 on the slice_final_7 views with the AXI scan branch sized; sign-off setup +29.1 ps and hold +19.0 ps; clk_axi_out in shift at SS hold +74.5 ps; drop 1.59% VDD and 1.34% VSS; SIGNOFF PASS
slice_eco_1,pcr_slice,ECO final and GDS,42953,6406.6,57.0,+34.2,0,+17.8,0,0 router markers,release 1.3 ECO of slice_final_7 with eco patches 10 to 30: 741 endpoints changed and 36 new flops; 1880 cells added and 1490 removed; no release cell resized or moved; sign-off eco_whole_2 setup +41.4 ps and hold +16.6 ps; drop 0.65% VDD and 0.68% VSS; fails mutants only (24 of 30)
slice_eco_2,pcr_slice,ECO final and GDS,42953,6406.6,57.0,+34.2,0,+17.8,0,0 router markers,release 1.3: slice_eco_1's layout with eco patches 10 to 40 (patch 40 extends the coarse and scrub runs); whole sign-off in the working build at 6a03ca5 SIGNOFF PASS with 29 passed; setup +41.4 ps and hold +16.6 ps; mutants 26 of 30 and 17 of 20
top_eco_1,pcr_top,final and GDS,31344,4740.3,26.6,+10.8,0,+19.0,0,0 router markers,release 1.3: release 1.2's top layout (top_final_8) with the slice_eco_2 slice and its views from sign-off's parasitics; whole sign-off at 34190cf with --record SIGNOFF PASS with 30 passed; setup +29.1 ps and hold +19.0 ps; drop 1.59% VDD and 1.34% VSS; mutants 26 of 30 and 16 of 20
slice_spares_1,pcr_slice,final and GDS,43564,6435.2,61.0,+36.8,0,+19.2,0,0 router markers,48 spare groups (624 cells) on a 7 by 8 grid; chains 2109 2109 2109 2108; early sign-off passes and equiv rtl design structure pass on the final layout; not a whole sign-off
top_spares_1,pcr_top,final,32699,4885.8,27.4,+11.2,0,+18.7,0,0 router markers,80 spare groups (1040 cells) on a 14 by 18 grid on the slice_spares_1 views; chains 2246 2246 2246 257; no sign-off run
slice_c32_synth_1,pcr_slice,synthesis,41244,,,,,,,,32-slot derivative with release 1.3's RTL: 9764 flops and 64 clock gates; 5596 cells and 1413 flops over the 16-slot slice of the same RTL
slice_c32_floorplan_1,pcr_slice,floorplan,41244,6650.7,54.0,,,,,,outline 158.328 x 130.68 um from 54%
slice_c32_1,pcr_slice,final and GDS,49794,7401.4,,+44.3,0,+16.9,0,0 router markers,first derivative layout without spares; trial sign-off without the function checks fails electrical only (scan enable slew 7.4 ps over 320 ps at SS)
slice_c32_2,pcr_slice,final and GDS,,,,+50.6,0,+16.2,0,0 router markers,repair keeps 10% of each slew limit; sign-off electrical and slack pass
top_c32_1,pcr_top,final and GDS,32615,4831.8,,+3.6,0,+16.1,0,0 router markers,first derivative top on slice_c32_1's views (382.816 x 272 um); 16 sign-off checks without power drop or levels pass
top_c32_2,pcr_top,final and GDS,32097,,,+13.2,0,+17.8,0,0 router markers,with spares (80 to 84 groups) on the spare slice's views; sign-off electrical fails: a scan enable buffer sized down by timing repair 2.8 ps over 320 ps at SS
slice_c32_3,pcr_slice,final and GDS,50562,7493.0,61.7,+37.8,0,+17.0,0,0 router markers,49 spare groups (637 cells); slews repaired again after the global-route timing repair; chains 2454 2454 2454 2451 with 49 spare flops
top_c32_3,pcr_top,final and GDS,32044,4849.6,,+13.0,0,+18.0,0,0 router markers,84 spare groups (1092 cells); slew margin 20% and slews repaired again after timing repair; sign-off electrical and slack pass; chains 2248 2248 2246 257
slice_c32_eco_1,pcr_slice,ECO final,50562,7493.0,61.7,-350.4,-30524.4,+17.0,0,0 router markers,metal-only ECO on release 2.0's slice: 57 spare gates and 6 spare flops; the wait's compare with 63 in the scrub mask's path (six spare gates) misses setup
slice_c32_eco_2,pcr_slice,ECO final and GDS,50562,7493.0,61.7,+37.8,0,+16.9,0,0 router markers,scrub_open decided a cycle ahead; 64 spare cells in 16 groups; sign-off equivalence finds no partner for the 7 spare flops under their own names
slice_c32_eco_3,pcr_slice,ECO final and GDS,50562,7493.0,61.7,+37.8,0,+17.0,0,0 router markers,spare flops renamed to the registers; sign-off equiv and rtl pass; parasitics fail on 29 nets of the renamed flops written unescaped in the DEF; fixed by the escaped name
slice_c32_eco_4,pcr_slice,ECO final and GDS,50562,7493.0,61.7,+37.8,0,+16.9,0,0 router markers,mapper taps a net at its nearest pin: 64 spare cells in 13 groups round the scrub logic; 107 nets routed again; SIGNOFF PASS
top_c32_eco_1,pcr_top,ECO final and GDS,32044,4849.6,,+5.8,0,+12.6,0,0 router markers,4 spare gates for the ID revision on the ECO slice's views; sign-off equiv rtl frozen pass
top_c32_eco_2,pcr_top,ECO final and GDS,32044,4849.6,,+5.8,0,+12.6,0,0 router markers,with the PLL's M8 supply bridges; sign-off fails only levels (the slice's run had judged another GDS)
top_c32_eco_3,pcr_top,ECO final and GDS,32044,4849.6,,+5.8,0,+12.6,0,0 router markers,the same layout on the signed-off ECO slice; SIGNOFF PASS with the slices' 86.27 mW each
slice_30_1,pcr_slice,final and GDS,51012,,62.1,+31.4,0,+16.6,0,0 router markers,release 3.0's sources on release 2.1's flow; floorplan check fails start utilization 55.0% (53 to 55%) and routed 62.1% (at most 62%)
slice_30_2,pcr_slice,final and GDS,49263,7431.7,61.2,+42.3,0,+16.6,0,0 router markers,slice synthesis at the higher effort (40070 cells from 41488); start 54.4%; sign-off electrical fails on 25 scan enable pins at 0.352 ns and ir on VDD at 1.15%
slice_30_3,pcr_slice,final and GDS,49099,7398.0,,+36.7,0,+11.0,0,0 router markers,scratch: slew margin 20% in place of 10%; sign-off electrical still fails on 16 scan enable pins at 0.3445 ns; not taken
slice_30_4,pcr_slice,final and GDS,49265,7431.9,,+42.3,0,+16.6,0,0 router markers,scratch: the scan enable's tree repaired for slew after routing with its constant lifted; sign-off electrical passes
slice_30_5,pcr_slice,final and GDS,49592,7464.5,61.5,+37.1,0,+17.2,0,0 router markers,79 clock buffers moved to within 1.35 um of the strap feeding their rail; sign-off ir 0.59% VDD and 0.72% VSS; SIGNOFF PASS (setup +45.2 ps and hold +16.8 ps)
top_30_1,pcr_top,final and GDS,,,,+11.7,0,+28.3,0,0 router markers,on slice_30_5's views; sign-off electrical fails: core_rst_n drives an and-or gate with no buffer after timing repair removed its own
top_30_2,pcr_top,final and GDS,,,,+11.8,0,+28.1,0,0 router markers,every input but the clocks and scan_en keeps its buffer; sign-off structure fails (scan_mode read through an assignment) and crossings (chain 19's reference part ends on a synchronizer's first stage ahead of the lockup latch)
top_30_3,pcr_top,final and GDS,,,,+12.2,0,+27.8,0,0 router markers,no domain's part of a chain ends on a first stage; sign-off clocks fails on a spare flop's clock pin at 62.5 ps at TT behind a leaf buffer moved 123 um by the rail feed rule
top_30_4,pcr_top,final and GDS,32141,4873.0,,+12.1,0,+27.7,0,0 router markers,a clock cell moves at most one strap pitch toward its rail's feed (12 left in the channels); SIGNOFF PASS (setup +31.9 ps and hold +17.5 ps); chains 2252 2252 2250 280
