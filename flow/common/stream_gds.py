import os
import re
import sys

import pya

# The layouts of cells that the kit's SRAMs leave empty on purpose.
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
                           r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")


def fail(text):
    print(f"stream_gds: {text}")
    sys.exit(1)


# VIEWS
# The kit's files as the technology set-up lists them, in make's syntax.
kit = {}
with open(views) as handle:
    for line in handle:
        if ":=" in line:
            name, value = line.split(":=", 1)
            kit[name.strip()] = value.split()
lyt = os.path.join(kit["platform_dir"][0], "sg13g2.lyt")
lefs = kit["tech_lef"] + kit["cell_lef"] + kit["macro_lef"] + block_lefs.split()
layouts = kit["cell_gds"] + kit["macro_gds"] + block_layouts.split()

# READER
# LEF files are given with whole paths: the technology's own list counts from
# the DEF's folder, and a missing technology LEF loses every via silently.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.map_file = os.path.join(os.path.dirname(lyt), os.path.basename(config.map_file))

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# MERGE
# The cells that the DEF made from LEF abstracts are emptied and filled from
# the GDS files. Each file overwrites cells of the same name, so a cell that
# a block's GDS holds again is not doubled.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in layouts:
    layout.read(path, merge)

# CHECKS
empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).is_empty() and not EMPTY_ALLOWED.fullmatch(layout.cell(index).name)})
if empty:
    fail(f"no layout for {', '.join(empty[:10])}")
vias = sum(1 for index in top.each_child_cell() if layout.cell(index).name.startswith("VIA_"))
if vias == 0:
    fail("the top cell holds no vias")

# WRITE
# Only the top cell and what it uses go into the GDS.
output = pya.Layout()
output.dbu = layout.dbu
copy = output.create_cell(top.name)
copy.copy_tree(top)
# The header's dates are left out, so that a GDS streamed again from the
# same database is the same file and a sign-off run of it still stands.
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
output.write(gds, options)
print(f"stream_gds: {gds} with {sum(1 for _ in copy.each_child_cell())} cells under {top.name}")
