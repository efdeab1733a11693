# PSFP clock tree

set clock_tree_built 0
source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/corner_rc.tcl
source $::env(FLOW_DIR)/route_steps.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the clock
# The tree is built for the registers alone. The SRAMs then hang on it at a point about 0.3 ns earlier, because their
# read data leaves too late for a capture flop clocked with the others.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $sram_clock_pin_names {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne $core_clock_net} continue
        $iterm disconnect
        dict lappend sram_clock_pins [$inst getName] $pin
    }
}
puts "cts: [dict size $sram_clock_pins] SRAMs taken off $core_clock_net"

# Build the tree
set_max_fanout $repair_max_fanout [current_design]
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    {*}$::env(CTS_TOOL_OPTIONS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc late_arrival {inst pin} {
    get_property [get_pins [$inst getName]/$pin] arrival_max_rise
}

# Collect the tree's buffers with the arrival at their inputs
set taps {}
set pending [list [$block findNet $core_clock_net]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ni $cts_buffers} continue
        lassign [$inst getLocation] x y
        lappend taps [list $net [late_arrival $inst A] $x $y]
        lappend pending [[$inst findITerm X] getNet]
    }
}
puts "cts: [llength $taps] buffers in the $core_clock_net tree"

# Hang each SRAM on the tree ahead of its capture flops
# A buffer of its own drives the SRAM's clock pins from a tree net within reach. Its arrival is guessed from the tap's
# arrival and distance, measured, and the guess corrected, until the SRAM lands within the tolerance of its target.
# The best tap tried is kept.
set buffer_master [$db findMaster $sram_clock_buffer]
set scan_masters [dict values $scan_flops]
set sram_index 0
dict for {name pins} $sram_clock_pins {
    set macro [$block findInst $name]
    set arrivals {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set flop [$load getInst]
            if {[[$flop getMaster] getName] in $scan_masters} {
                lappend arrivals [late_arrival $flop CLK]
            }
        }
    }
    # Aim at the earliest capture flop, because the lead must hold for each of them and not only on average
    # Where the capture flops' arrivals spread wide, the SRAM comes later, so that the latest flop's lead stays
    # within its bound too.
    set capture [tcl::mathfunc::min {*}$arrivals]
    set target [expr {max($capture - $sram_clock_advance, [tcl::mathfunc::max {*}$arrivals] - $sram_clock_max_lead)}]
    set pin_box [[$macro findITerm [lindex $pins 0]] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set halo [expr {round($macro_halo * $dbu)}]
    set pin_y [expr {[$macro getOrient] eq "R0" ? [$pin_box yMin] - $halo : [$pin_box yMax] + $halo}]

    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$sram_index]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block sram_clock_$sram_index]
    [$buffer findITerm X] connect $sram_net
    foreach pin $pins {
        [$macro findITerm $pin] connect $sram_net
    }
    incr sram_index

    set correction 0.0
    set tried {}
    set best_net ""
    set best_error 1e9
    for {set attempt 0} {$attempt < $sram_tap_attempts} {incr attempt} {
        set choice ""
        set choice_cost 1e9
        foreach tap $taps {
            lassign $tap net arrival x y
            if {$net in $tried || [llength [$net getITerms]] > $repair_max_fanout} continue
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            if {$distance > $sram_tap_reach} continue
            set guess [expr {$arrival + $sram_stage_delay + $sram_wire_delay * $distance + $correction}]
            set cost [expr {abs($guess - $target)}]
            if {$cost < $choice_cost} {
                set choice [list $net $guess]
                set choice_cost $cost
            }
        }
        if {$choice eq ""} break
        lassign $choice net guess
        lappend tried $net
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set measured [late_arrival $macro [lindex $pins 0]]
        set correction [expr {$correction + ($measured - $guess) / 2}]
        if {abs($measured - $target) < $best_error} {
            set best_net $net
            set best_error [expr {abs($measured - $target)}]
        }
        if {$best_error <= $sram_clock_tolerance} break
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $best_net
    $buffer setDoNotTouch 1
    estimate_parasitics -placement
    set measured [late_arrival $macro [lindex $pins 0]]
    puts [format "cts: %-40s earliest capture flop %.3f ns, SRAM %.3f ns, ahead by %.3f ns (%d taps tried)" \
        $name $capture $measured [expr {$capture - $measured}] [llength $tried]]
}
detailed_placement

# Time against the built tree
# The port budgets count from the mean arrival at the registers, which the constraints find once the tree is there.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]

# Leave the scan enable free, so that the shift paths between neighbouring flops get their hold repair too
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
reference_ports_on_wires cts {
    unset_case_analysis [get_ports $scan_enable_port]
} {
    estimate_parasitics -placement
}
report_clock_latency -digits 3

# Keep the spare flops as placed
# They join the tree free, because a dont_touch sink stops the tree builder, and are held from here on so that the
# repair does not resize them.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}

# Repair against both corners
set_max_transition $repair_max_slew [current_design]
set_max_fanout $repair_max_fanout [current_design]
set held_nets [hold_tie_and_spare_nets]
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
release_nets $held_nets
detailed_placement
check_placement

# Summarize
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area

# Save
file mkdir $::env(OUT_DIR)
write_db $::env(OUT_DIR)/$::env(DESIGN).odb
