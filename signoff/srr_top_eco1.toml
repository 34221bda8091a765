# ECO 1 (frame flag counts) on the routed top of release 1.2, with the
# top's limits, modes, port budgets and exceptions. The RTL and bench are
# the patched copies that make writes under build/eco1/tree, and the
# layout is the ECO's (Rockrose-SRR ECO 1 plan).
include = "signoff/srr_top.limits.toml"
name = "srr_top_eco1"
design = "signoff/designs/srr_top_eco1.json"
related_clocks = [["core_clk", "axi_clk"]]
patience = 3

[vars]
layout = "build/srr_top_eco1/final.def"

[files]
synth = "build/srr_top_eco1/1_synth.v"
def = "$layout"
gds = "build/srr_top_eco1/final.gds"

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

# The top is laid out against the partition's committed functional views,
# which must equal those of the routed partition, as must the committed shift
# views. Sign-off takes one Liberty per corner for a block, so every mode
# is timed through the functional one.
[[macro]]
name = "srr_partition"
lef = "views/srr_partition.lef"
gds = "build/srr_partition/final.gds"
lib = { slow = "views/srr_partition_slow.lib", typical = "views/srr_partition_typ.lib", fast = "views/srr_partition_fast.lib" }

[[rebuilt]]
committed = "views/srr_partition.lef"
built = "build/srr_partition/views/srr_partition.lef"

[[rebuilt]]
committed = "views/srr_partition_slow.lib"
built = "build/srr_partition/views/srr_partition_slow.lib"

[[rebuilt]]
committed = "views/srr_partition_typ.lib"
built = "build/srr_partition/views/srr_partition_typ.lib"

[[rebuilt]]
committed = "views/srr_partition_fast.lib"
built = "build/srr_partition/views/srr_partition_fast.lib"

[[rebuilt]]
committed = "views/srr_partition_shift_slow.lib"
built = "build/srr_partition/views/srr_partition_shift_slow.lib"

[[rebuilt]]
committed = "views/srr_partition_shift_typ.lib"
built = "build/srr_partition/views/srr_partition_shift_typ.lib"

[[rebuilt]]
committed = "views/srr_partition_shift_fast.lib"
built = "build/srr_partition/views/srr_partition_shift_fast.lib"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains after synthesis"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored (Rockrose-SRR interface, AXI4-Lite registers)"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "no writable register has a field in the top byte, so its data and strobe are not stored"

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

# FROZEN
# The release 1.2 top's final layout is the start. Its ports, pins, pin
# order, outline and placement stay. A release cell that the ECO removes
# would be listed below by the generator; the patch removes none.
[frozen]
start = "build/srr_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "ECO 1 adds cells and moves or removes no release cell: the release cells are locked while the new ones are legalized (Rockrose-SRR ECO 1 plan, section What the layout keeps)"
# REMOVED CELLS: written by flow/eco1/frozen_except.py from the ECO's patch report; do not edit
except = [
]
# END OF REMOVED CELLS

# THE ECO'S OWN TARGETS
# Rockrose-SRR ECO 1 plan, section The ECO's own targets.
[[goal]]
figure = "cells_added"
max = 450

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000
