# PSFP global route

source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/route_steps.tcl
unset_case_analysis [get_ports $scan_enable_port]

# Give the scan inputs the shift mode's least input delay, so that hold repair sees them
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports $scan_in_port*]

source $::env(FLOW_DIR)/corner_rc.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Derate the layers
# The adjustments are set here and never before placement, because the placer reads them too and would inflate the
# cells to make room.
derate_route_layers

# Derate Metal2 only where cells stand
# The Metal2 derate reserves room for pin access in the rows of cells. The gaps and halos in the macro rows hold no
# cells, and every north-south route crosses a row there, so Metal2 keeps the lighter derate of the other layers in
# them. A region adjustment can only cut further, so the layer gets the light derate and each area with cells the
# rest of the heavy one.
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set row_gaps [dict create]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    set rows [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    dict lappend row_gaps $rows [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box xMax] / double($dbu) + $macro_halo}]]
}
proc uncovered {low high spans} {
    set free {}
    foreach span [lsort -real -index 0 $spans] {
        lassign $span from to
        if {$from > $low} {
            lappend free [list $low $from]
        }
        set low [expr {max($low, $to)}]
    }
    if {$high > $low} {
        lappend free [list $low $high]
    }
    return $free
}
lassign $core_box core_left core_bottom core_right core_top
set cell_areas {}
foreach span [uncovered $core_bottom $core_top [dict keys $row_gaps]] {
    lappend cell_areas [list $core_left [lindex $span 0] $core_right [lindex $span 1]]
}
dict for {rows gaps} $row_gaps {
    foreach span [uncovered $core_left $core_right $gaps] {
        lappend cell_areas [list [lindex $span 0] [lindex $rows 0] [lindex $span 1] [lindex $rows 1]]
    }
}
set cell_share [expr {1.0 - (1.0 - $cell_metal2_adjustment) / (1.0 - [dict get $route_layer_adjustments Metal2])}]
foreach area $cell_areas {
    set_global_routing_region_adjustment $area -layer Metal2 -adjustment $cell_share
}
puts [format "global route: Metal2 derated by %.2f in %d areas with cells, %.2f in %d gaps" \
    $cell_metal2_adjustment [llength $cell_areas] [dict get $route_layer_adjustments Metal2] [llength [concat {*}[dict values $row_gaps]]]]

# Route
# The route fails where gcell edges are short of real tracks. Set ALLOW_CONGESTION to 1 to keep such a route for its
# congestion report.
file mkdir $::env(OUT_DIR)
set congestion_options {}
if {[info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION)} {
    lappend congestion_options -allow_congestion
}
global_route -verbose -congestion_report_file $::env(OUT_DIR)/congestion.rpt {*}$congestion_options

# Repair timing on the routed wires
estimate_parasitics -global_routing
reference_ports_on_wires groute {
    unset_case_analysis [get_ports $scan_enable_port]
    set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports $scan_in_port*]
} {
    estimate_parasitics -global_routing
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set_max_transition $repair_max_slew [current_design]
set_max_fanout $repair_max_fanout [current_design]
set held_nets [hold_tie_and_spare_nets]
global_route -start_incremental
repair_timing -setup -setup_margin $groute_setup_margin
repair_timing -hold -hold_margin $groute_hold_margin
detailed_placement
global_route -end_incremental {*}$congestion_options
release_nets $held_nets

# Protect long wires with diodes
repair_antennas $antenna_diode_cell -ratio_margin $antenna_ratio_margin
puts "antenna violations on the global routes: [check_antennas]"

# Summarize
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_design_area

# Save
write_guides $::env(OUT_DIR)/$::env(DESIGN).guide
write_db $::env(OUT_DIR)/$::env(DESIGN).odb
