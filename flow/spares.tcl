# PSFP spare cells

# Sourced by the placement stage after global placement, so that the groups find the meter's registers where the
# placer put them, and repair and legalization see the spares as ordinary cells.

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_row_height [expr {[[[lindex [$spare_block getRows] 0] getSite] getHeight] / double($spare_dbu)}]
set spare_core [$spare_block getCoreArea]
set spare_core_left [expr {[$spare_core xMin] / double($spare_dbu)}]
set spare_core_right [expr {[$spare_core xMax] / double($spare_dbu)}]
set spare_core_bottom [expr {[$spare_core yMin] / double($spare_dbu)}]
set spare_core_top [expr {[$spare_core yMax] / double($spare_dbu)}]

# Find the bands between the macro rows
set macro_spans {}
set macros_east_end $spare_core_left
foreach inst [$spare_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_spans [list [expr {[$box yMin] / double($spare_dbu) - $macro_halo}] \
        [expr {[$box yMax] / double($spare_dbu) + $macro_halo}]]
    set macros_east_end [expr {max($macros_east_end, [$box xMax] / double($spare_dbu) + $macro_halo)}]
}
set merged {}
foreach span [lsort -real -index 0 $macro_spans] {
    if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
    } else {
        lappend merged $span
    }
}
set free_bands {}
set band_bottom $spare_core_bottom
foreach span $merged {
    if {[lindex $span 0] - $band_bottom >= $spare_min_band} {
        lappend free_bands [list $band_bottom [lindex $span 0]]
    }
    set band_bottom [lindex $span 1]
}
if {$spare_core_top - $band_bottom >= $spare_min_band} {
    lappend free_bands [list $band_bottom $spare_core_top]
}

# Lay the group lines along the bands and through the macro rows east of the macros
# A channel gets one line at its middle, the central band one at a quarter and one at three quarters of its height.
set group_lines {}
foreach band $free_bands {
    lassign $band bottom top
    if {$top - $bottom < $spare_double_line_band} {
        lappend group_lines [list [expr {($bottom + $top) / 2}] $spare_core_left $spare_core_right $spare_group_pitch]
    } else {
        lappend group_lines [list [expr {$bottom + ($top - $bottom) / 4}] $spare_core_left $spare_core_right \
            $spare_band_group_pitch]
        lappend group_lines [list [expr {$top - ($top - $bottom) / 4}] $spare_core_left $spare_core_right \
            $spare_band_group_pitch]
    }
}
foreach span $merged {
    lassign $span bottom top
    if {$spare_core_right - $macros_east_end >= $spare_min_band} {
        lappend group_lines [list [expr {($bottom + $top) / 2}] $macros_east_end $spare_core_right $spare_group_pitch]
    }
}

# Place the group points at the pitch along each line
set group_points {}
foreach line $group_lines {
    lassign $line y left right pitch
    set count [expr {max(1, int(floor(($right - $left) / $pitch)))}]
    set step [expr {($right - $left) / $count}]
    for {set index 0} {$index < $count} {incr index} {
        lappend group_points [list [expr {$left + ($index + 0.5) * $step}] $y]
    }
}

# Anchor the meter cluster on the stage-6 length registers, and a select buffer on each far register
proc spare_center {prefix} {
    set x 0.0
    set y 0.0
    set count 0
    foreach inst [$::spare_block getInsts] {
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] != 0} continue
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
        incr count
    }
    if {!$count} {
        error "spares: no instance name starts with $prefix"
    }
    list [expr {$x / $count / $::spare_dbu}] [expr {$y / $count / $::spare_dbu}] $count
}
lassign [spare_center $spare_cluster_anchor] x y count
set cluster_point [list $x $y]
puts [format "spares: %d registers %s centred at %.1f %.1f um" $count $spare_cluster_anchor $x $y]
set select_points {}
foreach pattern $spare_select_anchors {
    lassign [spare_center $pattern] x y count
    if {$count != 1} {
        error "spares: $count registers start with $pattern, expected one"
    }
    lappend select_points [list $x $y]
}

# Find the nets that a spare flop joins
set clock_net [[$spare_block findBTerm $core_clock_net] getNet]
set scan_enable_net NULL
foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] getName] eq $spare_flop_cell} {
        set scan_enable_net [[$inst findITerm $scan_enable_pin] getNet]
        break
    }
}
if {$scan_enable_net eq "NULL"} {
    error "spares: no scan flop to take the scan enable net from"
}
set reset_loads [dict create]
foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] getName] ni [dict values $scan_flops]} continue
    set net [[$inst findITerm RESET_B] getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    dict incr reset_loads [$net getName]
}
set core_reset_net [$spare_block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $reset_loads] 0]]

# Go back through the placer's buffers to the reset synchronizer's own net
while {[set driver [$core_reset_net getFirstOutput]] ne "NULL" && \
        [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
    set core_reset_net [[[$driver getInst] findITerm A] getNet]
}
puts "spares: spare flops take their reset from [$core_reset_net getName]"

# Create one group of spares with its tie cells
# Every input is tied low, which holds every gate still. A flop's clock, reset and scan enable join the design's
# nets, so that it is reset with the core, shifts in its chain and holds 0 in mission mode, and the chain stitching
# gives it its scan input. The antenna diode's pin stays open, because it is a diode and not a gate input.
set spare_count 0
set spare_tie_count 0
set spare_group_table {}
proc spare_tie {group rail} {
    global spare_ties spare_tie_count
    set key $group,$rail
    if {[dict exists $spare_ties $key]} {
        lassign [dict get $spare_ties $key] net loads
        if {$loads < $::spare_tie_fanout} {
            dict set spare_ties $key [list $net [expr {$loads + 1}]]
            return $net
        }
    }
    set index [expr {[dict exists $spare_ties $key,count] ? [dict get $spare_ties $key,count] : 0}]
    dict set spare_ties $key,count [expr {$index + 1}]
    if {$rail eq "low"} {
        set master $::tie_low_cell
        set pin $::tie_low_pin
    } else {
        set master $::tie_high_cell
        set pin $::tie_high_pin
    }
    set tie [odb::dbInst_create $::spare_block [$::spare_db findMaster $master] spare_${group}_tie_${rail}_$index]
    set net [odb::dbNet_create $::spare_block spare_${group}_${rail}_$index]
    [$tie findITerm $pin] connect $net
    $tie setDoNotTouch 1
    lappend ::spare_tie_nets $net
    lappend ::spare_new_insts $tie
    incr spare_tie_count
    dict set spare_ties $key [list $net 1]
    return $net
}
proc spare_group {group point cells} {
    global spare_count
    set ::spare_new_insts {}
    foreach {master_name count} $cells {
        set master [$::spare_db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        set short [string map {sg13g2_ {}} $master_name]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $::spare_block $master spare_${group}_${short}_$index]
            lappend ::spare_new_insts $inst
            incr spare_count
            if {$master_name eq $::spare_diode_cell} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                if {$master_name eq $::spare_flop_cell} {
                    switch -- $pin {
                        CLK { $iterm connect $::clock_net; continue }
                        SCE { $iterm connect $::scan_enable_net; continue }
                        SCD { continue }
                        RESET_B { $iterm connect $::core_reset_net; continue }
                    }
                }
                $iterm connect [spare_tie $group low]
            }
            if {$master_name ne $::spare_flop_cell} {
                $inst setDoNotTouch 1
            }
        }
    }

    # Stack the group's cells in rows around its point for the legalizer
    lassign $point x y
    set row_x 0.0
    set row 0
    set start [expr {$x - $::spare_group_width / 2}]
    foreach inst $::spare_new_insts {
        set width [expr {[[$inst getMaster] getWidth] / double($::spare_dbu)}]
        if {$row_x + $width > $::spare_group_width} {
            set row_x 0.0
            incr row
        }
        set cell_x [expr {$start + $row_x}]
        set cell_y [expr {$y + (($row % 2) ? -1 : 1) * (($row + 1) / 2) * $::spare_row_height}]
        $inst setLocation [expr {round($cell_x * $::spare_dbu)}] [expr {round($cell_y * $::spare_dbu)}]
        $inst setPlacementStatus PLACED
        set row_x [expr {$row_x + $width}]
    }
    lappend ::spare_group_table [list $group [format %.2f $x] [format %.2f $y] [llength $::spare_new_insts]]
}

# Build the meter cluster and the groups
set spare_ties [dict create]
set spare_tie_nets {}
spare_group m0 $cluster_point $spare_cluster_cells
set select_index 0
foreach point $select_points {
    spare_group s$select_index $point $spare_select_cells
    incr select_index
}
set group_index 0
foreach point [lsort -real -index 1 [lsort -real -index 0 $group_points]] {
    spare_group [format g%03d $group_index] $point $spare_group_cells
    incr group_index
}
foreach net $spare_tie_nets {
    $net setDoNotTouch 1
}
global_connect
puts "spares: a meter cluster, $select_index select buffers and $group_index groups on [llength $group_lines] lines,\
    $spare_count spare cells and $spare_tie_count tie cells"

# Record the groups for the checks and the hand-off list
file mkdir $::env(OUT_DIR)
set stream [open $::env(OUT_DIR)/spare_groups.txt w]
puts $stream "# group x_um y_um cells"
foreach row $spare_group_table {
    puts $stream [join $row " "]
}
close $stream
