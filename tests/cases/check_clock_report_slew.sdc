# The partition's functional constraints with a clock-path slew limit of
# 20 ps, which no pin of a clock network in this kit meets.
source [file join [file dirname [info script]] .. .. flow constraints srr_partition_func.sdc]
set_max_transition -clock_path 0.02 [get_clocks core_clk]
