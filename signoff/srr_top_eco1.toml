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
# order, outline and placement stay; the cells that the ECO removes are the
# release's dead gates, listed in the ECO plan.
[frozen]
start = "build/srr_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the release cells that ECO 1 removes fed only the cones that it replaced: the old read multiplexer and the hold buffers on its paths (Rockrose-SRR ECO 1 plan, section What the layout keeps)"
# REMOVED CELLS: written by flow/eco1/frozen_except.py from the ECO's patch report; do not edit
except = [
    "_04478_",
    "_04479_",
    "_04481_",
    "_04484_",
    "_04487_",
    "_04488_",
    "_04492_",
    "_04493_",
    "_04494_",
    "_04495_",
    "_04496_",
    "_04500_",
    "_04511_",
    "_04513_",
    "_04514_",
    "_04528_",
    "_04531_",
    "_04537_",
    "_04538_",
    "_04543_",
    "_04546_",
    "_04556_",
    "_04558_",
    "_04559_",
    "_04560_",
    "_04561_",
    "_04562_",
    "_04563_",
    "_04565_",
    "_04566_",
    "_04567_",
    "_04568_",
    "_04569_",
    "_04571_",
    "_04572_",
    "_04574_",
    "_04575_",
    "_04577_",
    "_04578_",
    "_04579_",
    "_04583_",
    "_04584_",
    "_04585_",
    "_04586_",
    "_04587_",
    "_04588_",
    "_04589_",
    "_04592_",
    "_04593_",
    "_04594_",
    "_04595_",
    "_04597_",
    "_04598_",
    "_04599_",
    "_04600_",
    "_04601_",
    "_04602_",
    "_04603_",
    "_04608_",
    "_04610_",
    "_04611_",
    "_04612_",
    "_04613_",
    "_04614_",
    "_04619_",
    "_04621_",
    "_04622_",
    "_04623_",
    "_04624_",
    "_04625_",
    "_04631_",
    "_04633_",
    "_04634_",
    "_04635_",
    "_04636_",
    "_04637_",
    "_04642_",
    "_04644_",
    "_04645_",
    "_04646_",
    "_04647_",
    "_04648_",
    "_04652_",
    "_04654_",
    "_04655_",
    "_04656_",
    "_04657_",
    "_04658_",
    "_04660_",
    "_04664_",
    "_04665_",
    "_04666_",
    "_04667_",
    "_04668_",
    "_04669_",
    "_04671_",
    "_04674_",
    "_04675_",
    "_04676_",
    "_04677_",
    "_04678_",
    "_04680_",
    "_04681_",
    "_04683_",
    "_04684_",
    "_04685_",
    "_04687_",
    "_04688_",
    "_04690_",
    "_04691_",
    "_04692_",
    "_04693_",
    "_04694_",
    "_04695_",
    "_04712_",
    "_04713_",
    "_04714_",
    "_04716_",
    "_04717_",
    "_04718_",
    "_04719_",
    "_04720_",
    "_04721_",
    "_04722_",
    "_04723_",
    "_04724_",
    "_04725_",
    "_05959_",
    "_05960_",
    "hold2740",
    "hold2742",
    "hold2743",
    "hold2744",
    "hold2745",
    "hold2746",
    "hold2747",
    "hold2749",
    "hold2750",
    "hold2751",
    "hold2752",
    "hold2753",
    "hold2769",
    "hold2770",
    "hold2773",
    "hold2774",
    "hold2775",
    "hold2776",
    "hold2777",
    "hold2778",
    "hold2779",
    "hold2782",
    "hold2783",
    "hold2784",
    "hold2847",
    "hold2848",
    "hold3275",
    "hold3281",
    "hold3340",
    "hold3343",
    "hold3347",
    "hold3419",
    "hold3474",
    "hold3475",
    "max_length2213",
    "max_length2218",
    "rebuffer10",
    "rebuffer1535",
    "rebuffer426",
    "rebuffer427",
    "rebuffer435",
    "rebuffer436",
    "rebuffer438",
    "rebuffer439",
    "rebuffer451",
    "rebuffer452",
    "rebuffer455",
    "rebuffer459",
    "rebuffer460",
    "rebuffer517",
    "rebuffer785",
    "rebuffer788",
    "rebuffer795",
    "rebuffer801",
    "rebuffer802",
    "rebuffer833",
    "rebuffer836",
]
# END OF REMOVED CELLS

# THE ECO'S OWN TARGETS
# Derived in the ECO plan before the layout was patched (Rockrose-SRR ECO 1
# plan, section The ECO's own targets).
[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1300
