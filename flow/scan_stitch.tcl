# PSFP scan chain stitching

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)

read_liberty $slow_cell_lib
foreach lib $slow_macro_libs {
    read_liberty $lib
}
read_db $::env(IN_DB)
read_sdc $::env(SDC_FILE)
source $rc_setup
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_flops]

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [plain_name $inst]_$pin]
        $iterm connect $net
    }
    return $net
}

# Find the clock port behind each flop, through clock gates and buffers
set clock_of_net [dict create]
proc clock_port {net} {
    global clock_of_net
    set key [$net getName]
    if {[dict exists $clock_of_net $key]} {
        return [dict get $clock_of_net $key]
    }
    set port ""
    set trace $net
    while {$trace ne "" && $trace ne "NULL"} {
        set bterms [$trace getBTerms]
        if {[llength $bterms]} {
            set port [[lindex $bterms 0] getName]
            break
        }
        set driver [driver_of $trace]
        if {$driver eq ""} break
        set clock_input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
                set clock_input [$iterm getNet]
            }
        }
        set trace $clock_input
    }
    dict set clock_of_net $key $port
    return $port
}

set flops {}
set flop_by_name [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    lappend flops $inst
    dict set flop_by_name [plain_name $inst] $inst
}

# Group each synchronizer's first stage with its second stage
# A first stage must shift straight into its own second stage, so that its output feeds nothing else and no chain
# ends on it.
set second_stage_of [dict create]
foreach {first second} $synchronizer_stages {
    dict for {name inst} $flop_by_name {
        if {[string first $first $name] < 0} continue
        set partner [string map [list $first $second] $name]
        if {![dict exists $flop_by_name $partner]} {
            error "scan stitch: no second stage $partner for $name"
        }
        dict set second_stage_of $name [dict get $flop_by_name $partner]
    }
}
set second_stages [lmap inst [dict values $second_stage_of] { plain_name $inst }]

# Collect the units to order, one flop or one synchronizer each
set units_by_clock [dict create]
foreach inst $flops {
    set name [plain_name $inst]
    if {$name in $second_stages} continue
    set members [list $inst]
    if {[dict exists $second_stage_of $name]} {
        lappend members [dict get $second_stage_of $name]
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set clock [clock_port $clock_net]
    if {$clock ni $scan_clock_order} {
        error "scan stitch: $name is clocked from '$clock'"
    }
    set gate [driver_of $clock_net]
    set gate [expr {$gate eq "" ? $clock : [plain_name [$gate getInst]]}]
    lassign [$inst getLocation] x y
    dict lappend units_by_clock $clock [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $members $gate]
}
set main_clock [lindex $scan_clock_order 0]
set main_units [dict get $units_by_clock $main_clock]
set other_units {}
foreach clock [lrange $scan_clock_order 1 end] {
    if {[dict exists $units_by_clock $clock]} {
        lappend other_units $clock [dict get $units_by_clock $clock]
    }
}

# Share the flops out so that chain lengths differ by one at most
set total [llength $flops]
set chain_sizes {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend chain_sizes [expr {$total / $scan_chain_count + ($chain < $total % $scan_chain_count)}]
}
set other_size 0
set other_y 0.0
foreach {clock units} $other_units {
    foreach unit $units {
        incr other_size [llength [lindex $unit 2]]
        set other_y [expr {$other_y + [lindex $unit 1] * [llength [lindex $unit 2]]}]
    }
}

# Give the other clocks' flops to the chain whose band holds them
set main_units [lsort -real -index 1 $main_units]
set host_chain 0
if {$other_size} {
    set other_y [expr {$other_y / $other_size}]
    set below 0
    foreach unit $main_units {
        if {[lindex $unit 1] >= $other_y} break
        incr below [llength [lindex $unit 2]]
    }
    set host_chain [expr {min($scan_chain_count - 1, $below * $scan_chain_count / ($total - $other_size))}]
}
puts "scan stitch: $total flops, [expr {$total - $other_size}] on $main_clock, $other_size on other clocks, which go to chain $host_chain"

# Cut the main clock's flops into horizontal bands, one a chain
# A synchronizer that would straddle a cut changes places with the next single flop.
set bands {}
set remaining $main_units
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set room [lindex $chain_sizes $chain]
    if {$chain == $host_chain} {
        incr room -$other_size
    }
    set band {}
    while {$room > 0 && [llength $remaining]} {
        set index 0
        if {$room == 1 && [llength [lindex $remaining 0 2]] > 1} {
            while {$index < [llength $remaining] && [llength [lindex $remaining $index 2]] > 1} {
                incr index
            }
            if {$index == [llength $remaining]} {
                error "scan stitch: no single flop left to fill chain $chain"
            }
        }
        set unit [lindex $remaining $index]
        set remaining [lreplace $remaining $index $index]
        lappend band $unit
        incr room -[llength [lindex $unit 2]]
    }
    lappend bands $band
}
if {[llength $remaining]} {
    error "scan stitch: [llength $remaining] units left over"
}

# Order each band as a serpentine of an even number of rows
# Each chain starts and ends at the east end of its band, next to the scan ports, and runs mostly east and west,
# because the north-south routes through the macro rows are the scarce ones.
proc serpentine {units row_height} {
    if {![llength $units]} {
        return {}
    }
    set units [lsort -real -index 1 $units]
    set height [expr {[lindex $units end 1] - [lindex $units 0 1]}]
    set rows [expr {2 * max(1, round($height / (2.0 * $row_height)))}]
    set rows [expr {min($rows, 2 * max(1, [llength $units] / 2))}]
    set order {}
    for {set row 0} {$row < $rows} {incr row} {
        set first [expr {$row * [llength $units] / $rows}]
        set last [expr {($row + 1) * [llength $units] / $rows - 1}]
        set direction [expr {$row % 2 ? "-increasing" : "-decreasing"}]
        lappend order {*}[order_by_gate [lsort -real -index 0 $direction [lrange $units $first $last]]]
    }
    return $order
}

# Keep the flops of one clock gate together within each stretch of a row
# Neighbours in a chain behind different clock gates see the skew between the gates' branches on their shift path,
# which took over a thousand hold buffers. Within each stretch the flops follow one another gate by gate, and the
# stretches keep the row's direction.
proc order_by_gate {units} {
    set order {}
    set stretch {}
    set start [lindex $units 0 0]
    foreach unit $units {
        if {abs([lindex $unit 0] - $start) > $::scan_gate_stretch} {
            lappend order {*}[gather_gates $stretch]
            set stretch {}
            set start [lindex $unit 0]
        }
        lappend stretch $unit
    }
    lappend order {*}[gather_gates $stretch]
}

proc gather_gates {units} {
    set groups [dict create]
    foreach unit $units {
        dict lappend groups [lindex $unit 3] $unit
    }
    concat {*}[dict values $groups]
}

set chains {}
foreach band $bands {
    lappend chains [serpentine $band $scan_row_height]
}
# Splice the other clocks' flops into their chain next to its nearest flop
# Both ends of every chain stay on main clock flops, because the scan ports are timed against that clock and a
# port path from another clock would be held to the crossing's bound.
set other_order {}
set other_x 0.0
foreach {clock units} $other_units {
    lappend other_order {*}[serpentine $units $scan_row_height]
    foreach unit $units {
        set other_x [expr {$other_x + [lindex $unit 0] * [llength [lindex $unit 2]]}]
    }
}
if {[llength $other_order]} {
    set other_x [expr {$other_x / $other_size}]
    set host_order [lindex $chains $host_chain]
    set splice 0
    set nearest 1e12
    for {set index 0} {$index < [llength $host_order] - 1} {incr index} {
        set unit [lindex $host_order $index]
        set distance [expr {abs([lindex $unit 0] - $other_x) + abs([lindex $unit 1] - $other_y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set splice [expr {$index + 1}]
        }
    }
    lset chains $host_chain [linsert $host_order $splice {*}$other_order]
    puts [format "scan stitch: flops of other clocks spliced into chain %d, %.0f um from its nearest flop" \
        $host_chain $nearest]
}

# Take the scan data pins off their tie cells
foreach inst $flops {
    [$inst findITerm $scan_data_pin] disconnect
}

set core_box [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set buffer_master [$db findMaster $port_buffer_cell]
set latch_master [$db findMaster $scan_lockup_cell]
set tie_high_master [$db findMaster $tie_high_cell]
set new_cells {}

# Stitch each chain from its scan input to its scan output
set lockup_count 0
set chain_records {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set scan_in [$block findBTerm "$scan_in_port\[$chain\]"]
    set scan_out [$block findBTerm "$scan_out_port\[$chain\]"]

    # Buffer the scan input at its pin
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
        $scan_in connect $in_net
    }
    set buffer [odb::dbInst_create $block $buffer_master ${scan_in_port}_${chain}_port_buffer]
    [$buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block ${scan_in_port}_${chain}_buffered]
    [$buffer findITerm X] connect $previous
    lassign [$scan_in getFirstPinLocation] found pin_x pin_y
    $buffer setLocation [expr {min(max($pin_x, [$core_box xMin]), [$core_box xMax] - 4 * $row_height)}] \
        [expr {min(max($pin_y, [$core_box yMin]), [$core_box yMax] - $row_height)}]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer

    set previous_clock ""
    set previous_inst $buffer
    set record {}
    set position 0
    foreach unit [lindex $chains $chain] {
        foreach inst [lindex $unit 2] {
            set clock_net [[$inst findITerm CLK] getNet]
            set clock [clock_port $clock_net]
            # Put a lockup latch between flops of different clocks
            # It is open while the launching clock is low, so the next flop keeps half a shift period of hold.
            if {$previous_clock ne "" && $clock ne $previous_clock} {
                set latch [odb::dbInst_create $block $latch_master scan_lockup_$lockup_count]
                set tie [odb::dbInst_create $block $tie_high_master scan_lockup_tie_$lockup_count]
                set tie_net [odb::dbNet_create $block scan_lockup_tie_net_$lockup_count]
                [$tie findITerm $tie_high_pin] connect $tie_net
                [$latch findITerm RESET_B] connect $tie_net
                [$latch findITerm D] connect $previous
                [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
                set previous [odb::dbNet_create $block scan_lockup_net_$lockup_count]
                [$latch findITerm Q] connect $previous
                lassign [$previous_inst getLocation] x y
                foreach cell [list $latch $tie] {
                    $cell setLocation $x $y
                    $cell setPlacementStatus PLACED
                    lappend new_cells $cell
                }
                lappend record [list lockup $previous_clock [$latch getName]]
                incr lockup_count
            }
            [$inst findITerm $scan_data_pin] connect $previous
            set previous [output_net $inst Q]
            lappend record [list $position $clock [plain_name $inst]]
            set previous_clock $clock
            set previous_inst $inst
            incr position
        }
    }

    # Drive the scan output's buffer from the chain
    # Synthesis left the buffer on a constant, which repair may since have shared with other logic, so only the
    # buffer's own input is moved.
    set driver [driver_of [$scan_out getNet]]
    if {$driver eq ""} {
        error "scan stitch: $scan_out_port\[$chain\] has no driver"
    }
    set load [[$driver getInst] findITerm A]
    if {$load eq "NULL" || $load eq ""} {
        error "scan stitch: $scan_out_port\[$chain\] is driven by [[$driver getInst] getName], not a buffer"
    }
    $load disconnect
    $load connect $previous
    lappend chain_records [list $chain $position $record]
    puts "scan stitch: chain $chain, $position flops"
}
puts "scan stitch: $lockup_count lockup latches"

# Remove the tie cells that are left without loads
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_low_cell} continue
    set net [[$inst findITerm $tie_low_pin] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
    incr removed
}
puts "scan stitch: $removed tie cells removed"

# Keep the new cells where they are and as they are
foreach cell $new_cells {
    $cell setDoNotTouch 1
}

# Legalize and repair the long scan wires
set_max_transition $repair_max_slew [current_design]
set_max_fanout $repair_max_fanout [current_design]
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Write the chain description for the shift simulation
file mkdir [file dirname $::env(CHAINS_FILE)]
set out [open $::env(CHAINS_FILE) w]
puts $out "# Scan chains of psfp, written by flow/scan_stitch.tcl"
puts $out "# chain NUMBER INPUT OUTPUT LENGTH opens a chain, followed by its cells from the scan input to the scan output:"
puts $out "# POSITION CLOCK FLOP for each flop, or lockup CLOCK LATCH for a lockup latch open while CLOCK is low."
puts $out "# Position 0 takes the scan input, and the last flop drives the scan output."
foreach chain_record $chain_records {
    lassign $chain_record chain length record
    puts $out "chain $chain $scan_in_port\[$chain\] $scan_out_port\[$chain\] $length"
    foreach entry $record {
        puts $out [join $entry " "]
    }
}
close $out

# Trace each chain through the netlist and compare it with the file
source $::env(FLOW_DIR)/scan_trace.tcl
set errors [check_scan_chains $::env(CHAINS_FILE)]
if {$errors} {
    error "scan stitch: $errors chains do not trace"
}

# Save
file mkdir $::env(OUT_DIR)
write_db $::env(OUT_DIR)/$::env(DESIGN).odb
