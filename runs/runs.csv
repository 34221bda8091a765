run,level,stage_reached,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc_count,cell_area_um2,utilization_pct,note
001,srr_partition,grid,-,-,-,-,-,-,-,"power grid over the turned macros, early netlist, no timing read"
002,srr_partition,synth,-,-,-,-,-,243467,-,"first full-size synthesis: 15039 cells, 2587 flops, projected 61.8% in the derived outline"
002,srr_top,synth,-,-,-,-,-,108134,-,"first full-size synthesis: 4422 cells, 1656 flops, projected 24.4% in the derived outline"
003a,srr_top,placed,0.636,0.000,-0.410,0.0980,-,148579,24.5,"relabel macros at the foot of the middle channel, sliver rows kept"
003b,srr_top,placed,0.668,0.000,-0.418,0.0996,-,148964,24.5,"relabel macros at the foot, sliver rows dropped"
003c,srr_top,placed,0.553,0.000,-0.415,0.0996,-,144593,23.8,"relabel macros at the head, sliver rows kept"
004,srr_partition,placed,0.594,0.000,-0.502,0.0985,-,295424,56.1,"first full-size placement, outline 754.08 x 1508.22"
004,srr_top,placed,1.020,0.000,-0.413,0.0984,-,144591,23.8,"first full-size placement (relabel macros at the head, sliver rows dropped), outline 3468.00 x 1576.26"
