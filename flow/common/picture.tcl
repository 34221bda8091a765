# Run by OpenROAD itself: the router's databases do not load there, so the
# picture is drawn from the stage's DEF.
source $::env(FLOW_VIEWS)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lef { read_lef $lef }
foreach lef [split [string trim $::env(FLOW_BLOCK_LEF)]] { read_lef $lef }
read_def $::env(FLOW_PICTURE_DEF)

save_image -width $::env(FLOW_PICTURE_WIDTH) \
    -display_option [list Layers/* $::env(FLOW_PICTURE_LAYERS)] $::env(FLOW_PICTURE)
