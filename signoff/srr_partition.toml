include = "signoff/srr_partition.limits.toml"
design = "signoff/designs/srr_partition.json"
patience = 3

[vars]
layout = "build/srr_partition/final.def"

[files]
synth = "build/srr_partition/1_synth.v"
def = "$layout"
gds = "build/srr_partition/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/srr_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/srr_partition_shift.sdc"]

# PORT BUDGETS
# Derived from the top's pins and wires in Constraints, under Partition port budgets.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["ts_pixel*", "ts_code*", "ts_valid"]
modes = ["func"]
input_ns = [0.0, 6.4]

[[timing.port]]
name = ["ts_ready_in", "tc_*", "res_credit", "cfg_*", "rst_n", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["ts_ready_out", "res_valid", "res_pixel*", "res_zone*", "res_flags*", "res_peak1*", "res_peak2*", "sts_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 14.0]
output_ns = [0.0, 14.0]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

# The partition is tested where it stands, so the top's memories run in its bench.
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_1024x32_c2_bm_bist.sv"]

# BENCHES
# The partition alone, with every result credited back on its own. The top
# returns a zone's credits together, so only this bench makes a no-data
# result wait for its credit after slot 2.
[[extra_bench]]
top = "partition_tb"
files = ["tb/sram_trace_pkg.sv", "tb/srr_ref_pkg.sv", "tb/partition_tb.sv"]
plusargs = ["+test=credits +seed=1", "+test=credits +seed=2", "+test=credits +seed=3"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains after synthesis"

# POWER
[power]
workload = "test=workload"
