# PSFP memory clock leads after routing

source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/route_steps.tcl
source $::env(FLOW_DIR)/corner_spef.tcl
set_dont_use $dont_use_cells
source $rc_setup

set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $::env(OUT_DIR)

# Read each memory's leads from the routed clock reports, one a corner
set leads [dict create]
set clocks [dict create]
foreach report $::env(LEAD_REPORTS) {
    set stream [open $report]
    set corner ""
    foreach line [split [read $stream] \n] {
        if {[regexp {^== SRAM clock lead over each capture flop, (\w+) corner} $line -> corner]} continue
        if {[regexp {^== } $line]} {
            set corner ""
        }
        if {$corner ne "" && [llength $line] == 8 && [string is double [lindex $line 4]]} {
            lassign $line name flops clock earliest first latest last
            dict set leads $name $corner [list $first $last]
            dict set clocks $name $corner $clock
        }
    }
    close $stream
}
if {![dict size $leads]} {
    error "leads: no memory clock lead in $::env(LEAD_REPORTS)"
}

# Time the routed tree on its extracted wires
read_corner_spefs $::env(OUT_DIR) $::env(DESIGN)
set_propagated_clock [all_clocks]
set dbu [$block getDbUnitsPerMicron]

proc late_arrival {inst pin} {
    get_property [get_pins [$inst getName]/$pin] arrival_max_rise
}

# Collect the tree's buffers with the arrival at their inputs, as the tree stage does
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

# Return the memory's slow-corner lead over its earliest and its latest capture flop
proc capture_leads {macro} {
    set clock [late_arrival $macro [lindex $::sram_clock_pin_names 0]]
    set arrivals {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set flop [$load getInst]
            if {[[$flop getMaster] getName] in $::scan_masters} {
                lappend arrivals [late_arrival $flop CLK]
            }
        }
    }
    list [expr {[tcl::mathfunc::min {*}$arrivals] - $clock}] [expr {[tcl::mathfunc::max {*}$arrivals] - $clock}]
}

# Hang the memory's clock buffer on another tree net, route both nets again and time the result on its extracted wires
# The global router must see the change of pins, so the edit stands between the start and the end of its incremental
# run. In a trial with clusters of 200 um and the edit made before the start, a memory put back on its first tap came
# out 0.46 ns later than it had been there; with the edit inside, 0.13 ns later. The tap that the memory settles on
# after its trials is therefore timed again.
proc move_tap {buffer input from to} {
    global_route -start_incremental
    $buffer setDoNotTouch 0
    $input disconnect
    $input connect $to
    $buffer setDoNotTouch 1
    foreach net [list $from $to] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(OUT_DIR)/drc.rpt -bottom_routing_layer $::detail_bottom_layer \
        -top_routing_layer $::max_routing_layer -verbose 0
    read_corner_spefs $::env(OUT_DIR) $::env(DESIGN)
}

# Hang each memory whose lead is out of its bounds on another tap
# Routing moves a memory's clock by up to a few tenths of a nanosecond from the tree stage's estimate. The taps
# nearest the tree stage's aim, guessed from the slow corner's extracted arrivals as the tree stage guesses, are tried
# in turn on routed wires, until the memory's slow leads lie within the accepted range. The best one tried is kept.
set scan_masters [dict values $scan_flops]
lassign $sram_lead_accept accept_low accept_high
set moved {}
dict for {name corners} $leads {
    set out 0
    dict for {corner pair} $corners {
        lassign $pair first last
        lassign [dict get $sram_lead_bounds $corner] low high
        if {$first < $low || $last > $high} {
            set out 1
        }
    }
    if {!$out} continue
    set macro [$block findInst $name]
    set buffer [[[[$macro findITerm [lindex $sram_clock_pin_names 0]] getNet] getFirstOutput] getInst]
    set input [$buffer findITerm A]
    set present [$input getNet]
    lassign [$buffer getLocation] buffer_x buffer_y
    lassign [capture_leads $macro] first last
    set measured [late_arrival $macro [lindex $sram_clock_pin_names 0]]
    set target [expr {$measured + max($first - $sram_clock_advance, $last - $sram_clock_max_lead)}]
    set ranked {}
    foreach tap $taps {
        lassign $tap net arrival x y
        if {$net eq $present || [llength [$net getITerms]] > $repair_max_fanout} continue
        set distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu)}]
        if {$distance > $sram_tap_reach} continue
        set guess [expr {$arrival + $sram_stage_delay + $sram_wire_delay * $distance}]
        lappend ranked [list $net [expr {abs($guess - $target)}]]
    }
    # Where the settings give an accepted range at the fast corner too, the fast leads of each tap are estimated from
    # the slow ones: a memory's clock moves at the fast corner by the share of its slow move that its fast arrival
    # bears to its slow one in the reports.
    set fast_aware [info exists sram_lead_accept_fast]
    if {$fast_aware} {
        lassign $sram_lead_accept_fast fast_low fast_high
        lassign [dict get $leads $name fast] fast_first fast_last
        set fast_share [expr {[dict get $clocks $name fast] / [dict get $clocks $name slow]}]
        set slow_first $first
    }
    proc lead_cost {first last} {
        upvar accept_low accept_low accept_high accept_high fast_aware fast_aware
        set cost [expr {max(0.0, $accept_low - $first) + max(0.0, $last - $accept_high)}]
        if {$fast_aware} {
            upvar fast_low fast_low fast_high fast_high fast_first fast_first fast_last fast_last \
                fast_share fast_share slow_first slow_first
            set shift [expr {$fast_share * ($first - $slow_first)}]
            set cost [expr {$cost + max(0.0, $fast_low - ($fast_first + $shift)) + max(0.0, $fast_last + $shift - $fast_high)}]
        }
        return $cost
    }
    set best $present
    set best_cost [lead_cost $first $last]
    puts [format "leads: %s on %s leads by %.3f to %.3f ns at the slow corner" $name [$present getName] $first $last]
    set current $present
    foreach candidate [lrange [lsort -real -index 1 [lsort -unique -index 0 $ranked]] 0 $sram_lead_attempts-1] {
        set net [lindex $candidate 0]
        move_tap $buffer $input $current $net
        set current $net
        lassign [capture_leads $macro] first last
        set cost [lead_cost $first $last]
        puts [format "leads: %s on %s leads by %.3f to %.3f ns" $name [$net getName] $first $last]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
        if {$cost == 0.0} break
    }
    if {$current ne $best} {
        move_tap $buffer $input $current $best
        lassign [capture_leads $macro] first last
        puts [format "leads: %s settled on %s leads by %.3f to %.3f ns" $name [$best getName] $first $last]
    }
    if {$best ne $present} {
        lappend moved $buffer
        puts "leads: $name moved from [$present getName] to [$best getName]"
    }
}

puts "leads: [llength $moved] memory clock buffers moved"
puts "route: [router_violations] router violations"

# Save
write_db $::env(OUT_DIR)/$::env(DESIGN).odb
read_corner_spefs $::env(OUT_DIR) $::env(DESIGN)
