# LAST REPAIRS
# On extracted wires: hold first, at the fast corner with the margins of
# the earlier steps, then whatever setup that leaves.
repair_timing_hold
repair_timing -setup -setup_margin 0.0
