# PSFP routed layout picture

source $::env(FLOW_DIR)/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(IN_DEF)

# Label a group of block pins inside its edge
proc label_pins {patterns text anchor dx dy} {
    set block [ord::get_db_block]
    set xs {}
    set ys {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend xs [[$bterm getBBox] xCenter]
                lappend ys [[$bterm getBBox] yCenter]
                break
            }
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs] * $dbu) + $dx}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys] * $dbu) + $dy}]
    add_label -position [list $x $y] -anchor $anchor -color white -size 12 $text
}

# Draw in an offscreen layout window, because layer colours, highlights and labels need one. Colours are #RRGGBBAA.
gui::show {
    set block [ord::get_db_block]

    # Hide all layers, macro internals and blockage hatching
    gui::set_display_controls Layers/* visible false
    gui::set_display_controls Misc/Instances/Pins visible false
    gui::set_display_controls Misc/Instances/Blockages visible false
    gui::set_display_controls Blockages/Placement visible false

    # Show the row rails as the standard-cell area
    # At this width the rails, one every 3.78 um, merge into an even tint wherever rows stand.
    gui::set_display_controls Layers/Metal1 visible true
    gui::set_display_controls Layers/Metal1 color "#d0703050"

    # Show the upper routing faintly
    gui::set_display_controls Layers/Metal4 visible true
    gui::set_display_controls Layers/Metal4 color "#3080ff30"
    gui::set_display_controls Layers/Metal5 visible true
    gui::set_display_controls Layers/Metal5 color "#9098a058"

    # Fill the macros
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            gui::highlight_inst [$inst getName] 1
        }
    }

    # Mark the spare cells, with a square at each group's centre
    # A group is a few pixels wide at this scale, so the square is what shows it.
    set dbu [$block getDbUnitsPerMicron]
    set spare_points [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^spare_([a-z][0-9]+)_} [$inst getName] -> group]} continue
        gui::highlight_inst [$inst getName] 4
        set box [$inst getBBox]
        dict lappend spare_points $group [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    dict for {group points} $spare_points {
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / ([llength $points] * $dbu)}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / ([llength $points] * $dbu)}]
        add_label -position [list $x $y] -anchor center -color "#ff3030" -size 18 "\u25fb"
    }
    puts "picture: [dict size $spare_points] spare groups marked"

    # Mark the block pins by their nets
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {![$net isSpecial]} {
            gui::highlight_net [$net getName] 3
        }
    }
    # Name each pin group inside its edge by its patterns
    set label_places {
        top {"top center" 0 -40} bottom {"bottom center" 0 40} left {"left center" 40 0} right {"right center" -40 0}
    }
    foreach {side stretch patterns} $pin_edges {
        set text [join [lmap pattern $patterns {string trimright $pattern {_*}}] " "]
        label_pins $patterns $text {*}[dict get $label_places $side]
    }

    save_image -width $picture_width $::env(OUT_PNG)
} false
