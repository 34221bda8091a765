# LAST REPAIRS
# On extracted wires: hold first, at the fast corner with the margins of
# the earlier steps, then setup with the earlier steps' margin. The AXI
# read paths came out of detailed routing and its antenna rounds 0.9 ns
# worse than at global route (run 009).
# Slew and capacitance first: a detour in detailed routing left the clock
# gate of the AXI sat_level register 0.29 ns over its slew limit (run 014).
repair_design
repair_timing_hold
repair_timing -setup -setup_margin $setup_margin
