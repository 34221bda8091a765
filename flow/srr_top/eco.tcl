# LAST REPAIRS
# On the corner extractions of the routed wires: limits first, then hold
# at the fast corner with the margins of the earlier steps, then setup.
repair_design
repair_timing_hold
repair_timing -setup -setup_margin $setup_margin
