# PSFP floorplan

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)

# Read the kit and the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_liberty $slow_cell_lib
foreach lib $slow_macro_libs {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site_object [$lib findSite $site]
    if {$site_object ne "NULL" && $site_object ne ""} break
}
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]

# Size the core from the synthesized area
set cell_area 0.0
set macro_area 0.0
set macro_insts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macro_insts $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set sized_width [expr {ceil(sqrt($core_area / $core_aspect) / $site_width) * $site_width}]
set sized_height [expr {ceil($sized_width * $core_aspect / $row_height) * $row_height}]
puts [format "floorplan: the synthesized area would size the core at %.2f x %.2f um" $sized_width $sized_height]

# Keep the core fixed at RTL freeze
# Later synthesis changes the cell area a little, and the outline must not follow it.
lassign $core_size core_width core_height
set core_left [expr {ceil($core_margin / $site_width) * $site_width}]
set core_bottom [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_left}]
set die_height [expr {$core_height + 2 * $core_bottom}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um (%.3f mm2)" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width * $die_height / 1e6}]]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom [expr {$core_left + $core_width}] [expr {$core_bottom + $core_height}]]

# Lay routing tracks on the cells' pin grid
foreach layer $signal_layers {
    make_tracks $layer -x_offset [expr {$track_pitch_x / 2}] -x_pitch $track_pitch_x -y_offset [expr {$track_pitch_y / 2}] -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# Find each macro by its instance name in the hierarchy
proc find_macro {name} {
    set found {}
    foreach inst $::macro_insts {
        if {$name in [split [$inst getName] {./}]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $name"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Work out each row's band from the tallest macro in it
# Rows stack inward from the north and south core edges, one channel apart.
set core_top [expr {$core_bottom + $core_height}]
set row_names {}
foreach {row orient west east} $macro_rows {
    set tallest 0.0
    foreach name [concat $west $east] {
        lassign [macro_size [find_macro $name]] width height
        set tallest [expr {max($tallest, $height)}]
    }
    set row_tallest($row) $tallest
    lappend row_names $row
}
proc row_channel {row} {
    if {[dict exists $::macro_row_channels $row]} {
        return [dict get $::macro_row_channels $row]
    }
    return $::macro_channel
}
set north_rows [lsort -dictionary [lsearch -all -inline -glob $row_names N*]]
set south_rows [lsort -dictionary [lsearch -all -inline -glob $row_names S*]]
set edge [expr {$core_top - $macro_halo}]
foreach row $north_rows {
    set band_top($row) $edge
    set band_bottom($row) [expr {$edge - $row_tallest($row)}]
    set edge [expr {$band_bottom($row) - 2 * $macro_halo - [row_channel $row]}]
}
set edge [expr {$core_bottom + $macro_halo}]
foreach row $south_rows {
    set band_bottom($row) $edge
    set band_top($row) [expr {$edge + $row_tallest($row)}]
    set edge [expr {$band_top($row) + 2 * $macro_halo + [row_channel $row]}]
}
set central_bottom [expr {$band_top([lindex $south_rows end]) + $macro_halo}]
set central_top [expr {$band_bottom([lindex $north_rows end]) - $macro_halo}]
puts [format "floorplan: central band from %.2f to %.2f um" $central_bottom $central_top]

# Start the spine after the longest western group
set spine_left 0.0
foreach {row orient west east} $macro_rows {
    set x [expr {$core_left + $macro_halo}]
    foreach name $west {
        lassign [macro_size [find_macro $name]] width height
        if {[dict exists $macro_extra_gap $name]} {
            set x [expr {$x + [dict get $macro_extra_gap $name]}]
        }
        set x [expr {ceil($x / $site_width) * $site_width + $width + 2 * $macro_halo + $macro_gap}]
    }
    set spine_left [expr {max($spine_left, $x - $macro_halo - $macro_gap)}]
}
set spine_left [expr {ceil($spine_left / $site_width) * $site_width}]
set spine_right [expr {$spine_left + $spine_width}]
puts [format "floorplan: spine from %.2f to %.2f um" $spine_left $spine_right]

# Place the macros, pins toward the middle of the die
set rows_east_end 0.0
foreach {row orient west east} $macro_rows {
    set x [expr {$core_left + $macro_halo}]
    foreach name [concat $west $east] {
        if {$name eq [lindex $east 0]} {
            set x [expr {$spine_right + $macro_halo}]
        }
        if {[dict exists $macro_extra_gap $name]} {
            set x [expr {$x + [dict get $macro_extra_gap $name]}]
        }
        set inst [find_macro $name]
        lassign [macro_size $inst] width height
        # Outer rows sit against the core edge, inner rows line their pin edges up on the channel to the middle.
        if {$row eq [lindex $north_rows 0]} {
            set y [expr {$band_top($row) - $height}]
        } elseif {$row eq [lindex $south_rows 0]} {
            set y $band_bottom($row)
        } elseif {$orient eq "R0"} {
            set y $band_bottom($row)
        } else {
            set y [expr {$band_top($row) - $height}]
        }
        set x [expr {ceil($x / $site_width) * $site_width}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        puts [format "floorplan: %-8s %-40s %s at %.2f %.2f" $row [$inst getName] $orient $x $y]
        lappend row_boxes($row) [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
        set x [expr {$x + $width + 2 * $macro_halo + $macro_gap}]
    }
    set rows_east_end [expr {max($rows_east_end, $x - $macro_halo - $macro_gap)}]
}

# Keep the placer out of the gaps between macros, the spine included
# Global placement would fill them with logic and leave no tracks for the north-south routes. The blockages are soft,
# so the legalizer can still put repair buffers there. The channels and the spine between the rows stay open, because
# blocking them as well gave more overflow, not less.
set gap_count 0
foreach row $row_names {
    set row_bottom [expr {$band_bottom($row) - $macro_halo}]
    set row_top [expr {$band_top($row) + $macro_halo}]
    foreach left [lrange $row_boxes($row) 0 end-1] right [lrange $row_boxes($row) 1 end] {
        set gap_left [expr {[lindex $left 2] + $macro_halo}]
        set gap_right [expr {[lindex $right 0] - $macro_halo}]
        if {$gap_right - $gap_left < $site_width || $gap_right - $gap_left > $macro_gap_block_width} continue
        create_blockage -region [list $gap_left $row_bottom $gap_right $row_top] -soft
        incr gap_count
    }
}
puts "floorplan: $gap_count soft blockages over the gaps in the rows"

# Keep cells a halo away from every macro
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macro_insts {
    odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the pins by side
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}
set core_right [expr {$core_left + $core_width}]
set marks [dict create spine_left $spine_left spine_right $spine_right rows_east_end $rows_east_end \
    core_left $core_left core_right $core_right core_bottom $core_bottom core_top $core_top \
    band_bottom $central_bottom band_top $central_top]
foreach {side stretch patterns} $pin_edges {
    if {[llength $stretch]} {
        lassign [lmap mark $stretch {dict get $marks $mark}] low high
        set region [format "%s:%.2f-%.2f" $side $low $high]
    } else {
        set region $side:*
    }
    set_io_pin_constraint -pin_names [port_names $patterns] -region $region
    puts "floorplan: pins $patterns on $region"
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance $core_left

# Save
file mkdir $::env(OUT_DIR)
write_db $::env(OUT_DIR)/$::env(DESIGN).odb
write_def $::env(OUT_DIR)/$::env(DESIGN).def
