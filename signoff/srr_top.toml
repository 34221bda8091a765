include = "signoff/srr_top.limits.toml"
design = "signoff/designs/srr_top.json"
related_clocks = [["core_clk", "axi_clk"]]
patience = 3

[vars]
layout = "build/srr_top/final.def"

[files]
synth = "build/srr_top/1_synth.v"
def = "$layout"
gds = "build/srr_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/srr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/srr_top_shift.sdc"]

# PORT BUDGETS
# The scan pins are timed in the functional mode as the other south-edge pins,
# and in shift every other pin has the tester's timing of the scan pins.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_1024x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "srr_partition"
lef = "build/srr_partition/views/srr_partition.lef"
gds = "build/srr_partition/final.gds"
lib = { slow = "build/srr_partition/views/srr_partition_slow.lib", typical = "build/srr_partition/views/srr_partition_typ.lib", fast = "build/srr_partition/views/srr_partition_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains after synthesis"

# CROSSINGS
# Each raw reset pin is also sampled by a two-flop synchronizer in the other
# domain, which holds back configuration and status around that reset.
[[crossing]]
scheme = "synchroniser"
from = ["axi_rst_n"]
to = ["u_cfg_commit.u_axi_reset_sync.meta"]
modes = ["func"]
reason = "the core sees an AXI reset through signal_sync before it takes new configuration"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_axi_regs.u_core_reset_sync.meta"]
modes = ["func"]
reason = "the AXI side sees a core reset through signal_sync before it returns core status"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each raw reset pin is asserted asynchronously and released through reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "scan_mode passes the raw reset pins to every flop, and the tester holds them inactive while shifting"

# POWER
[power]
workload = "test=workload"
