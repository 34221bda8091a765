# Run by OpenROAD itself: the router's databases do not load there, so the
# picture is drawn from the stage's DEF.
source $::env(FLOW_VIEWS)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lef { read_lef $lef }
foreach lef [split [string trim $::env(FLOW_BLOCK_LEF)]] { read_lef $lef }
read_def $::env(FLOW_PICTURE_DEF)

# FLOW_PICTURE_HIGHLIGHT, when set, names the instances to highlight.
if {[info exists ::env(FLOW_PICTURE_HIGHLIGHT)]} {
    foreach pattern $::env(FLOW_PICTURE_HIGHLIGHT) { select -type Inst -name $pattern -highlight 0 }
    gui::set_display_controls "Instances/Physical/*" visible false
}

# FLOW_PICTURE_AREA, when set, is a window in microns: x0 y0 x1 y1.
set area {}
if {[info exists ::env(FLOW_PICTURE_AREA)]} { set area [list -area $::env(FLOW_PICTURE_AREA)] }
save_image -width $::env(FLOW_PICTURE_WIDTH) {*}$area \
    -display_option [list Layers/* $::env(FLOW_PICTURE_LAYERS)] $::env(FLOW_PICTURE)
