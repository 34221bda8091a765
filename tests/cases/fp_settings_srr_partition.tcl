set macro_halo_x 3.0
set macro_halo_y 1.0
set signal_layers Metal2-Metal5
set grid_pin_layer TopMetal1
set scan_chains 4
set blocks {}
set synchronizer_first_stages {}
