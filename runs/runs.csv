run,level,stage_reached,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc_count,cell_area_um2,utilization_pct,note
001,srr_partition,grid,-,-,-,-,-,-,-,"power grid over the turned macros, early netlist, no timing read"
002,srr_partition,synth,-,-,-,-,-,243467,-,"first full-size synthesis: 15039 cells, 2587 flops, projected 61.8% in the derived outline"
002,srr_top,synth,-,-,-,-,-,108134,-,"first full-size synthesis: 4422 cells, 1656 flops, projected 24.4% in the derived outline"
003a,srr_top,placed,0.636,0.000,-0.410,0.0980,-,148579,24.5,"relabel macros at the foot of the middle channel, sliver rows kept"
003b,srr_top,placed,0.668,0.000,-0.418,0.0996,-,148964,24.5,"relabel macros at the foot, sliver rows dropped"
003c,srr_top,placed,0.553,0.000,-0.415,0.0996,-,144593,23.8,"relabel macros at the head, sliver rows kept"
004,srr_partition,placed,0.594,0.000,-0.502,0.0985,-,295424,56.1,"first full-size placement, outline 754.08 x 1508.22"
004,srr_top,placed,1.020,0.000,-0.413,0.0984,-,144591,23.8,"first full-size placement (relabel macros at the head, sliver rows dropped), outline 3468.00 x 1576.26"
005a,srr_partition,routed,1.124,0.000,0.079,0,0,313566,59.6,"first route, signals on Metal2 to Metal5; global overflow 0 after padding on the AND-OR cells"
005b,srr_partition,routed,1.086,0.000,0.079,0,0,312561,59.4,"signals on Metal2 to Metal4, Metal5 left to the top; after tree and repair 311442 um2, 59.2%"
006a,srr_top,global_route,0.908,0.000,0.057,22513,-,155365,25.6,"58 um south strip, partition abstract closing whole layers: east-west nets overflow the strip"
006b,srr_top,global_route,-,-,-,3311,-,-,-,"58 um strip, abstract with shapes and Metal5 free over the partitions, Metal3 adjustment 0.15"
006c,srr_top,global_route,-,-,-,1177,-,-,-,"110 um strip: first route 4, then hold buffers of the repair on global routes overflow the north margin"
006d,srr_top,routed,0.884,0.000,0.033,3,0,156697,16.0,"110 um strip, no repair on global routes, hold closed in the ECO; after tree and repair 155521 um2, 15.9%"
007a,srr_top,global_route,-,-,-,1166,-,-,-,"port buffers on every input: the buffers of the timestamp inputs find no row in the north margin and stand in the channels"
007b,srr_partition,routed,0.696,0.000,0.095,0,0,312559,59.4,"port buffers, func and shift modes at both corners; WNS and hold over the four scenes"
007b,srr_top,routed,0.592,0.000,0.052,9,0,156670,16.0,"port buffers, inputs into the partitions left to theirs, axi_clk balanced to core_clk, committed partition views"
009a,srr_partition,routed,0.828,0.000,0.078,5,0,311369,62.5,"outline from the measured growth (760.32 x 1459.08); 5 tracks in the column under a TopMetal1 strap"
009a,srr_top,routed,0.936,0.000,0.060,1,1,-,14.4,"north margin 20 um, strip 150.10 um, old partition views; 174 antenna violations after detailed routing"
009b,srr_partition,routed,0.879,0.000,0.072,0,0,-,62.5,"via stacks from Metal1 to TopMetal1 at most four cuts across"
009b,srr_top,routed,0.065,0.000,0.077,0,1,160255,14.7,"antenna rounds after detailed routing; 51 antenna violations after the ECO, spacing marker at u_part2/ts_pixel[5]"
009c,srr_partition,routed,0.817,0.000,0.091,0,0,310101,62.2,"pins 1.5 um long; views committed"
009c,srr_top,routed,0.961,0.000,0.083,2,0,157332,14.4,"antenna rounds in the ECO, ECO setup margin 0.05; overflow below u_part1 where the AXI logic packed"
009d,srr_top,routed,0.970,0.000,0.057,1,0,-,14.5,"placement density 0.50; one track beside the relabel macros' pins"
009e,srr_top,routed,0.967,0.000,0.051,0,0,158364,14.5,"Metal2 adjustment 0.5"
010a,srr_top,routed,0.534,0.000,0.075,426,0,158691,14.5,"port buffers on every input, 20 um north margin: buffers moved up to 1000 um for want of rows"
010b,srr_top,routed,0.981,0.000,0.087,4,7,-,-,"40 um north margin, 130 um strip: spacing markers at partition south pins"
010c,srr_top,routed,0.567,0.000,0.080,312,0,-,-,"20 um margin, timestamp ports straight above their partition pins"
010d,srr_top,routed,0.984,0.000,0.079,1,0,-,-,"30 um margin with the aligned ports"
010e,srr_top,routed,0.992,0.000,0.078,0,0,158579,14.5,"Metal5 adjustment 0.05 at the top"
010f,srr_top,routed,0.930,0.000,0.075,0,0,158038,14.5,"wide Metal5 obstructions of the partitions repeated 0.03 um larger at the top"
012,srr_top,routed,0.979,0.000,0.074,0,0,157180,14.4,"three-site row break through every row every 99.84 um; GDS streamed without dates"
014a,srr_top,routed,0.923,0.000,0.068,1,0,-,-,"first cleared abstract, obstructions grown wherever wide, Metal5 copy kept; 4 threads, old timing views"
014b,srr_top,routed,0.855,0.000,0.078,0,0,158615,14.5,"final abstract, no Metal5 copy; 4 threads, old timing views; sign-off drc alone passed"
014c,srr_top,routed,0.154,0.000,0.087,1,0,159854,14.6,"partition views from each corner's extraction; one Metal2 track short beside the lower relabel macro, 2 slew misses"
014d,srr_top,routed,0.360,0.000,0.062,0,0,159772,14.6,"Metal2 adjustment 0.4, repair_design ahead of the ECO's timing repairs"
014e,srr_top,routed,0.755,0.000,0.074,0,0,159945,14.6,"ECO extracts with the LEF cut resistances, slew and capacitance margin 20%, setup margin 0.3 ns; sign-off slack +0.142 ns"
018a,srr_partition,routed,1.327,0.000,0.085,0,0,316702,63.6,"every stage times wires with the LEF's cuts and the corner's capacitance factor, final report on OpenROAD's corner extractions; sign-off slack +1.327 ns"
018a,srr_top,routed,0.967,0.000,0.088,0,0,161121,14.8,"sign-off wires, AXI region kept through the flow, partition views of run 016; sign-off slack +0.969 ns"
018b,srr_top,routed,0.923,0.000,0.083,0,0,-,14.9,"AXI region for global placement only, partition views of 018a; sign-off slack +0.925 ns"
018c,srr_partition,routed,1.324,0.000,0.085,0,0,-,63.6,"output drivers moved onto their pins in placement and in the ECO; sign-off slack +1.324 ns"
018c,srr_top,routed,0.927,0.000,0.057,0,0,-,14.9,"output drivers moved onto their pins; sign-off slack +0.927 ns, hand-off outputs -0.063 ns"
018d,srr_partition,routed,1.394,0.000,0.089,0,0,317183,63.7,"output buffers kept as placed with their pin nets; sign-off slack +1.395 ns, hand-off check 68 of 68"
018d,srr_top,routed,0.951,0.000,0.069,0,0,162385,14.9,"output buffers kept as placed; sign-off slack +0.956 ns, hand-off outputs -0.012 ns"
018e,srr_top,routed,0.952,0.000,0.062,0,0,163136,14.9,"top output buffers buf_8; sign-off slack +0.953 ns, hand-off check 68 of 68"
023,srr_top,routed,0.951,0.000,0.058,0,0,163144,14.9,"shift reset pins timed as tester inputs; sign-off slack +0.953 ns, hold +0.100 ns (partial run), hand-off check 92 of 92"
027a,srr_top_eco1,routed,0.350,0.000,-0.109,-,0,-,15.4,"ECO 1, first layout: gates on the nearest tree nets, one of them u_part1's clock leaf (+0.431 ns there)"
027h,srr_top_eco1,routed,0.335,0.000,0.053,-,0,-,15.4,"ECO 1 with the frame flag cluster, a new leaf buffer and one leaf buffer behind each gate; sign-off layout and timing checks pass"
027i,srr_top_eco1,routed,0.227,0.000,0.052,-,0,169015,15.5,"ECO 1 final layout: scan enables off the scan_en port's own net; flat timing of scan_en passes"
028,srr_top_eco1,routed,0.227,0.000,0.052,-,0,169015,15.5,"release run 1.3: ECO'd top rebuilt bit for bit from 027i; SIGNOFF PASS, setup +0.225 ns, hold +0.065 ns"
029a,srr_top_eco1,routed,0.227,0.000,0.052,-,0,169015,15.5,"release 1.3 ECO'd top rebuilt bit for bit; with the ECO's own targets of 450 and 1000 restored the command's goals check fails: cells_added 475, nets_rerouted 1228"
029b,srr_top_eco1,routed,0.951,0.000,0.058,-,0,-,15.5,"ECO 1 by a patch netlist of 44 cells around the release's read path, cluster beside the register file; 330 cells added, the incrementer left outside the cluster"
029c,srr_top_eco1,routed,0.951,0.000,0.060,-,0,169006,15.5,"logic of release signals alone stays by them, 148 cells in the cluster; 264 cells added, 413 nets rerouted, none removed"
029,srr_top_eco1,routed,0.951,0.000,0.060,-,0,169006,15.5,"fresh clone of a00bfd4: ECO'd top rebuilt bit for bit from 029c; SIGNOFF PASS, setup +0.953 ns, hold +0.100 ns; partition SIGNOFF PASS"
