# PSFP timing and reroute steps

proc worst_slack {corner delay} {
    set worst 1e9
    foreach path_end [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    return $worst
}

proc report_slack {label} {
    foreach corner {slow fast} {
        puts [format "%s: %s corner, setup %.3f ns, hold %.3f ns" $label $corner [worst_slack $corner max] \
            [worst_slack $corner min]]
    }
}

# Time the extracted wires, scaled by corner as sign-off does
proc time_extracted {label} {
    read_corner_spefs $::env(OUT_DIR) $::env(DESIGN)
    report_slack $label
}

proc derate_route_layers {} {
    foreach {layer adjustment} $::route_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# Hold the nets of tie cells and the spares' own nets as dont_touch, and return those that were free before
# A repair buffer on a tie net only delays a constant, and one on a net among spares alone takes it from the spare
# plan. The clock, reset and scan nets that spare flops share with the function stay free for repair.
proc hold_tie_and_spare_nets {} {
    set held {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
        set tied 0
        set spare_only 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [[$inst getMaster] getName] in [list $::tie_low_cell $::tie_high_cell]} {
                set tied 1
            }
            if {![string match spare_* [$inst getName]]} {
                set spare_only 0
            }
        }
        if {$tied || ($spare_only && [llength [$net getITerms]] > 0 && [llength [$net getBTerms]] == 0)} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    return $held
}

proc release_nets {nets} {
    foreach net $nets {
        $net setDoNotTouch 0
    }
}

proc signal_nets {inst} {
    lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" ? [continue] : [$iterm getNet]} }
}

# Legalize only the cells in this list, holding every other cell where it stands
proc legalize_only {movable} {
    set held {}
    foreach inst [$::block getInsts] {
        if {[dict exists $movable $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# Route the changed nets again
# The router may also move the wires of nets nearby, so the count returned is of the nets torn up here alone.
proc route_changed {nets} {
    set nets [lsort -unique [lmap net $nets { expr {[$net getSigType] eq "SIGNAL" ? $net : [continue]} }]]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -output_drc $::env(OUT_DIR)/drc.rpt -bottom_routing_layer $::detail_bottom_layer \
        -top_routing_layer $::max_routing_layer -verbose 1
    return [llength $nets]
}

# Count the violations in the router's last report
proc router_violations {} {
    if {![file exists $::env(OUT_DIR)/drc.rpt]} {
        return 0
    }
    set stream [open $::env(OUT_DIR)/drc.rpt]
    set count [regexp -all -line {violation type} [read $stream]]
    close $stream
    return $count
}
