# PSFP static net trees

# The scan enable, the core reset and the tie-high of the unreset registers each reach ten to twenty thousand pins,
# and none of them switches in mission mode. Their leaves are planned here as clusters of neighbouring pins, each on
# a cell of its own, so that placement and repair do not grow long buffer strings on them. The trunks above the
# leaves are left to the design repair, which sizes them for slew and load.

set static_block [ord::get_db_block]
set static_db [ord::get_db]

proc pin_center {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

# Split points {x y item} into groups of at most size points and span, halving along the longer side
# The span bound keeps a group from reaching across a macro row, whose height with its halos is 157 um, so that no
# leaf wire has to find a gap in the row.
proc split_groups {points size span} {
    set count [llength $points]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= $size && max($width, $height) <= $span || $count == 1} {
        return [list $points]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set groups [expr {max(2, ($count + $size - 1) / $size)}]
    set first [expr {max(1, round(double($count) * ($groups / 2) / $groups))}]
    concat [split_groups [lrange $sorted 0 $first-1] $size $span] [split_groups [lrange $sorted $first end] $size $span]
}

proc group_center {group} {
    set x 0
    set y 0
    foreach point $group {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
}

proc place_near {inst center} {
    lassign $center x y
    set core [$::static_block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Put each group of the net's loads on a cell of its own near them
# A tie master gives each group its own tie cell, whose net no repair may change. A buffer master gives each group
# a buffer, whose inputs stay on the net, so the net keeps one load for every group, and the repairs may still
# size or split a leaf.
proc plan_leaves {net master pin_out pin_in prefix {load_pin ""}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ($load_pin eq "" || [[$iterm getMTerm] getName] eq $load_pin)} {
            lappend loads [pin_center $iterm]
        }
    }
    set master_object [$::static_db findMaster $master]
    set span [expr {round($::static_leaf_span * [$::static_block getDbUnitsPerMicron])}]
    set index 0
    set widest 0
    foreach group [split_groups $loads $::static_fanout $span] {
        set xs [lmap point $group { lindex $point 0 }]
        set ys [lmap point $group { lindex $point 1 }]
        set widest [expr {max($widest, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
        set cell [odb::dbInst_create $::static_block $master_object ${prefix}_$index]
        set leaf_net [odb::dbNet_create $::static_block ${prefix}_net_$index]
        place_near $cell [group_center $group]
        [$cell findITerm $pin_out] connect $leaf_net
        foreach point $group {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $leaf_net
        }
        if {$pin_in ne ""} {
            [$cell findITerm $pin_in] connect $net
        } else {
            $leaf_net setDoNotTouch 1
        }
        incr index
    }
    puts [format "static nets: %s, %d cells, widest group %.1f um half perimeter" [$net getName] $index \
        [expr {$widest / double([$::static_block getDbUnitsPerMicron])}]]
    return $index
}

# Find the nets
# The core reset is the net that drives the most reset pins from a logic cell. The register tie-highs are the
# tie-high nets that hold more reset pins than a tie cell may drive. Their other loads stay where they are, and the
# SRAMs' shared tie nets are planned already.
set static_fanout $repair_max_fanout
set reset_loads [dict create]
set tie_nets {}
foreach net [$static_block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [string match sram_tie_net_* [$net getName]]} continue
    set driver ""
    set resets 0
    set inputs 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getMaster]
        } elseif {[$iterm isInputSignal]} {
            incr inputs
            if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                incr resets
            }
        }
    }
    if {$driver eq ""} continue
    if {[$driver getName] eq $tie_high_cell} {
        if {$resets > $static_fanout} {
            lappend tie_nets $net
        }
    } elseif {$resets > 0} {
        dict set reset_loads $net $resets
    }
}
set reset_net [lindex [lsort -stride 2 -index 1 -integer -decreasing $reset_loads] 0]
set port_load [lindex [[[$static_block findBTerm $scan_enable_port] getNet] getITerms] 0]
set enable_net [[[$port_load getInst] findITerm X] getNet]

# Hold them out of the timing-driven placement, which would string buffers along them
# The reset's driver is taken out of timing meanwhile, because the unbuffered net would make every recovery check
# fail by far and draw the placer's weights to it.
set static_nets [concat $tie_nets [list $reset_net $enable_net]]
foreach net $static_nets {
    $net setDoNotTouch 1
}
foreach iterm [$reset_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set reset_driver [get_cells [get_name [$iterm getInst]]]
    }
}
set_disable_timing $reset_driver

proc release_static_nets {} {
    foreach net $::static_nets {
        $net setDoNotTouch 0
    }
    unset_disable_timing $::reset_driver
}

proc plan_static_nets {} {

    # Plan the tie cells
    # A register without a reset has its reset pin tied high. Each group of neighbouring reset pins gets a tie cell
    # of its own, which needs no buffer.
    set tie_count 0
    set tie_pins 0
    foreach net $::tie_nets {
        set before [llength [$net getITerms]]
        incr tie_count [plan_leaves $net $::tie_high_cell $::tie_high_pin "" static_tie_$tie_count RESET_B]
        incr tie_pins [expr {$before - [llength [$net getITerms]]}]
    }
    puts "static nets: $tie_count tie cells for $tie_pins reset pins of [llength $::tie_nets] tie-high nets"

    # Plan the leaves of the reset and the scan enable
    foreach {net prefix} [list $::reset_net static_reset $::enable_net static_scan_enable] {
        set pins [expr {[llength [$net getITerms]] - 1}]
        set leaves [plan_leaves $net $::static_leaf_buffer X A $prefix]
        puts "static nets: [$net getName] reaches $pins pins through $leaves leaf buffers"
    }
    global_connect
}
