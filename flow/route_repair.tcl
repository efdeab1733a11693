# PSFP repair after detailed route

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/corner_spef.tcl
set_thread_count $::env(THREADS)

# Read both corners, macros included
define_corners slow fast
read_liberty -corner slow $slow_cell_lib
foreach lib $slow_macro_libs {
    read_liberty -corner slow $lib
}
read_liberty -corner fast $fast_cell_lib
foreach lib $fast_macro_libs {
    read_liberty -corner fast $lib
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/corner_rc.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

set block [ord::get_db_block]
file mkdir $::env(OUT_DIR)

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

# Time the extracted wires as sign-off does
read_corner_spefs $::env(OUT_DIR) $::env(DESIGN)
report_slack repair

# Repair setup on the extracted wires
# The repair changes a few cells at a time on the paths below the margin. Registers, the clock tree and the spares
# keep their cells, so the tree and the spare plan stay as built.
set held_registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_registers $inst
    }
}
set changed_cells 0
set routed_nets 0
for {set round 1} {$round <= $route_repair_rounds && [worst_slack slow max] < $route_setup_margin} {incr round} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters $inst [[$inst getMaster] getName]
    }
    repair_timing -setup -setup_margin $route_setup_margin -skip_cell_moves -skip_placing_again -skip_last_gasp \
        -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
    set movable [dict create]
    set repair_nets {}
    foreach inst [$block getInsts] {
        if {![dict exists $masters $inst] || [dict get $masters $inst] ne [[$inst getMaster] getName]} {
            dict set movable $inst 1
            lappend repair_nets {*}[signal_nets $inst]
        }
    }
    puts "repair: round $round changed [dict size $movable] cells"
    if {![llength $repair_nets]} break
    incr changed_cells [dict size $movable]
    legalize_only $movable
    incr routed_nets [route_changed $repair_nets]
    read_corner_spefs $::env(OUT_DIR) $::env(DESIGN)
    report_slack repair
}

# Free the registers again, so that a later ECO can reconnect them
foreach inst $held_registers {
    $inst setDoNotTouch 0
}

# Repair antennas on the routes that changed
set antenna_count [check_antennas -report_file $::env(OUT_DIR)/antenna.rpt]
if {$antenna_count} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters $inst 1
    }
    repair_antennas $antenna_diode_cell -ratio_margin $antenna_ratio_margin
    set movable [dict create]
    set diode_nets {}
    foreach inst [$block getInsts] {
        if {[dict exists $masters $inst]} continue
        dict set movable $inst 1
        lappend diode_nets {*}[signal_nets $inst]
    }
    legalize_only $movable
    incr routed_nets [route_changed $diode_nets]
}

# Check what routing left
set antenna_count [check_antennas -report_file $::env(OUT_DIR)/antenna.rpt]
set marker_count 0
if {[file exists $::env(OUT_DIR)/drc.rpt]} {
    set marker_count [regexp -all -line {violation type} [read [open $::env(OUT_DIR)/drc.rpt]]]
}
puts "route: $marker_count router violations, $antenna_count antenna violations"
puts "repair: $changed_cells cells changed, $routed_nets nets routed again"

# Save
write_db $::env(OUT_DIR)/$::env(DESIGN).odb
