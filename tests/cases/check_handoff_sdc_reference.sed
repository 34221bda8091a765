/-min 0\.0 \$timestamp_ports$/s/-reference_pin \[get_pins {[^}]*}\]/-reference_pin [get_pins {u_hist0.u_sram.u_macro\/A_CLK}]/
