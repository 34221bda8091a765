set macro_halo_x 3.0
set macro_halo_y 1.0
set signal_layers Metal2-TopMetal1
set grid_pin_layer TopMetal2
set scan_chains 20
set blocks {srr_partition}
set synchronizer_first_stages {*.meta*}
