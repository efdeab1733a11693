# PSFP layout picture

source $::env(FLOW_DIR)/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(IN_DEF)

# Hide the metal and the supply nets
# Single cells vanish at this width, and the shapes inside the macros would only add bytes to the file.
set hidden {}
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
    lappend hidden -display_option [list Layers/$layer false]
}
lappend hidden -display_option {Nets/Power false} -display_option {Nets/Ground false}

# Draw the placement density in coarse bins instead of the cells
gui::set_heatmap Placement GridX $picture_density_bin
gui::set_heatmap Placement GridY $picture_density_bin
gui::set_heatmap Placement rebuild
save_image -width $picture_width {*}$hidden -display_option {Heat\ Maps/Placement\ Density true} $::env(OUT_PNG)
