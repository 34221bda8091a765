# Leaves the scan input of the netlist's first scan flop open.
0,/\.SCD([^)]*)/s//.SCD()/
