# PSFP layout picture

source $::env(FLOW_DIR)/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(IN_DEF)

# Draw macros, pins and cell density without the supply grid
# Single cells vanish at this width, so the placement density heat map stands in for them.
save_image -width $picture_width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/Metal1 false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Heat\ Maps/Placement\ Density true} \
    $::env(OUT_PNG)
