# Tightens the core clock from 9.259 ns to 6 ns, which the placed design misses.
s/^create_clock -name core_clk -period 9.259 /create_clock -name core_clk -period 6.0 /
