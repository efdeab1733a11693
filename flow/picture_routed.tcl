# PSFP routed layout picture

source $::env(FLOW_DIR)/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(IN_DEF)

# Hide Metal1, the vias, the top metals and the supply nets
# At this width the signal routing on Metal2 to Metal5 shows where the wiring runs, and the rest would only hide it.
set hidden {}
foreach layer {Metal1 Via1 Via2 Via3 Via4 TopVia1 TopVia2 TopMetal1 TopMetal2} {
    lappend hidden -display_option [list Layers/$layer false]
}
lappend hidden -display_option {Nets/Power false} -display_option {Nets/Ground false}
save_image -width $picture_width {*}$hidden $::env(OUT_PNG)
