# PSFP revision B ECO on spare cells

source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/corner_rc.tcl
source $::env(FLOW_DIR)/corner_spef.tcl
source $::env(FLOW_DIR)/route_steps.tcl
derate_route_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

source $::env(FLOW_DIR)/eco_steps.tcl

# Collect the free spare gates, buffers and diodes by master
# A spare is free while its output is open and each of its inputs is on a tie net of its own group. The spare flops
# are left alone, because revision B adds no state.
proc is_spare_tie {net} {
    expr {$net ne "NULL" && [string match spare_* [$net getName]]}
}
set free_spares [dict create]
set spare_total 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {$master in [list $tie_low_cell $tie_high_cell] || [[$inst getMaster] isSequential]} continue
    incr spare_total
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set free 0
        }
        if {[$iterm isInputSignal] && $master ne $spare_diode_cell && ![is_spare_tie [$iterm getNet]]} {
            set free 0
        }
    }
    if {!$free} {
        error "eco: spare [$inst getName] is not free in the base"
    }
    dict lappend free_spares $master $inst
}
puts "eco: $spare_total free spare gates, buffers and diodes in the base"

# Take the free spare of a master nearest to a point, from the groups whose names start with the prefix
proc take_spare {master x y {prefix spare_}} {
    if {![dict exists $::free_spares $master] || ![llength [dict get $::free_spares $master]]} {
        error "eco: no free spare $master left"
    }
    set best ""
    set best_distance 1e18
    foreach inst [dict get $::free_spares $master] {
        if {![string match $prefix* [$inst getName]]} continue
        lassign [center_of $inst] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no free spare $master left in $prefix*"
    }
    dict set ::free_spares $master [lsearch -all -inline -not -exact [dict get $::free_spares $master] $best]
    lappend ::used_spares $best
    return $best
}
set used_spares {}

# Cut a spare's inputs from their ties
# Spares and their tie nets are dont_touch, so that no repair in the base takes them, and are opened for the edit.
proc release_spare {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        lappend ::touched_nets $net
        $net setDoNotTouch 0
        $iterm disconnect
        $net setDoNotTouch 1
    }
}

# Anchor the charge at the mean of its loads and the length at its register
set anchors [dict create]
for {set bit 0} {$bit < 16} {incr bit} {
    set loads [dict get $charge_loads $bit]
    set load_x 0.0
    set load_y 0.0
    foreach inst $loads {
        lassign [center_of $inst] x y
        set load_x [expr {$load_x + $x}]
        set load_y [expr {$load_y + $y}]
    }
    dict set anchors "charge\[$bit\]" [list [expr {$load_x / [llength $loads]}] [expr {$load_y / [llength $loads]}]]
    dict set anchors "length\[$bit\]" [center_of [[[find_net "u_meter.s6_length\[$bit\]"] getFirstOutput] getInst]]
}

# Drive the far registers' select wires through a spare strong buffer beside each register
# The configuration captures of bit 62 sit at the two configuration memories and the descriptor flag further west,
# several hundred microns from the meter cluster.
set select_buffer_cell sg13g2_buf_8
foreach port {on_wire0 on_wire1 desc} {
    set net [find_net [dict get $port_nets $port]]
    lassign [center_of [[$net getFirstOutput] getInst]] x y
    set buffer [take_spare $select_buffer_cell $x $y]
    release_spare $buffer
    [$buffer findITerm A] connect $net
    set buffered [odb::dbNet_create $block "u_meter.eco_${port}_buffered"]
    [$buffer findITerm X] connect $buffered
    dict set port_nets $port [$buffered getName]
    dict set anchors $port [center_of $buffer]
    lappend touched_nets $net $buffered
    lassign [center_of $buffer] buffer_x buffer_y
    puts [format "eco: %s buffered by %s, %.1f um from its register" $port [$buffer getName] \
        [expr {(abs($buffer_x - $x) + abs($buffer_y - $y)) / $dbu}]]
}
dict set anchors bank [center_of [[[find_net [dict get $port_nets bank]] getFirstOutput] getInst]]

# Find each logic cell's place from its neighbours
# The ports are fixed at their registers, buffers and loads. Each cell moves to the mean of the cells and ports on
# its nets, which after a few rounds settles the logic between the length registers and the fold registers.
set net_members [dict create]
set cell_names {}
foreach cell $cells {
    lassign $cell master name connections
    lappend cell_names $name
    foreach {pin net} $connections {
        dict lappend net_members $net $name
    }
}
lassign [dict get $anchors "length\[0\]"] start_x start_y
set positions [dict create]
foreach name $cell_names {
    dict set positions $name [list $start_x $start_y]
}
for {set round 0} {$round < 30} {incr round} {
    foreach cell $cells {
        lassign $cell master name connections
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach {pin net} $connections {
            set points {}
            if {[dict exists $anchors $net]} {
                lappend points [dict get $anchors $net]
            }
            foreach other [dict get $net_members $net] {
                if {$other ne $name} {
                    lappend points [dict get $positions $other]
                }
            }
            foreach point $points {
                set sum_x [expr {$sum_x + [lindex $point 0]}]
                set sum_y [expr {$sum_y + [lindex $point 1]}]
                incr count
            }
        }
        if {$count} {
            dict set positions $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

# Give each logic cell the nearest free spare of its master in the meter cluster and connect it
# Taken from the groups nearer the select registers, the bank select would cross the band twice.
set cell_spare [dict create]
foreach cell $cells {
    lassign $cell master name connections
    lassign [dict get $positions $name] x y
    set inst [take_spare $master $x $y $spare_eco_prefix]
    release_spare $inst
    dict set cell_spare $name $inst
    foreach {pin net_name} $connections {
        if {[dict exists $port_nets $net_name]} {
            set net [find_net [dict get $port_nets $net_name]]
        } else {
            set full_name "u_meter.eco_charge_net[string trim $net_name _]"
            set net [$block findNet $full_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $full_name]
            }
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: [$inst getName] has no pin $pin"
        }
        $iterm connect $net
        lappend touched_nets $net
    }
}

# Report how far each spare stands from where its cell wanted to be
set worst_distance 0.0
foreach name $cell_names {
    lassign [dict get $positions $name] x y
    lassign [center_of [dict get $cell_spare $name]] inst_x inst_y
    set worst_distance [expr {max($worst_distance, (abs($inst_x - $x) + abs($inst_y - $y)) / $dbu)}]
}
puts [format "eco: every logic cell is on a spare within %.1f um of its best place" $worst_distance]

# Let bit 62 of the meter configuration through the read path
# The base masks bits 62 and 63 with hide_reserved. Where a gate masks bit 62 alone, it takes a constant low from
# the nearest tie net with room left in place of hide_reserved. Where synthesis shared one NOR of hide_reserved and
# another term between both bits, bit 62's reader takes the gate's output with hide_reserved low, and bit 63 keeps the
# shared gate. For a NOR that is the other term through a spare inverter, and for a NOR whose other input is
# inverted it is the other term itself.
set hide_net [find_net u_config.hide_reserved]
set bit62_net [find_net {u_meter.cfg_rdata[62]}]
set bit62_readers [lmap iterm [$bit62_net getITerms] { $iterm getInst }]
set mask_pins {}
set shared_pins {}
foreach iterm [$hide_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set output [output_iterm [$iterm getInst]]
    set sinks [lmap sink [[$output getNet] getITerms] { expr {[$sink isInputSignal] ? $sink : [continue]} }]
    set readers [lmap sink $sinks { $sink getInst }]
    set bit62_sinks [lmap sink $sinks { expr {[$sink getInst] in $bit62_readers ? $sink : [continue]} }]
    if {![llength $bit62_sinks]} continue
    if {[llength $bit62_sinks] == [llength $sinks]} {
        lappend mask_pins $iterm
    } else {
        lappend shared_pins $iterm $bit62_sinks
    }
}
if {[llength $mask_pins] + [llength $shared_pins] / 2 != 1} {
    error "eco: found [llength $mask_pins] gates that mask bit 62 alone and [expr {[llength $shared_pins] / 2}] shared ones, expected one in all"
}
if {[llength $mask_pins]} {
    set mask_pin [lindex $mask_pins 0]
    set mask_inst [$mask_pin getInst]
    lassign [center_of $mask_inst] mask_x mask_y
    set tie_net NULL
    set best_distance 1e18
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tie_low_cell} continue
        set net [[$inst findITerm $tie_low_pin] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > $tie_fanout} continue
        lassign [center_of $inst] x y
        set distance [expr {abs($x - $mask_x) + abs($y - $mask_y)}]
        if {$distance < $best_distance} {
            set tie_net $net
            set best_distance $distance
        }
    }
    if {$tie_net eq "NULL"} {
        error "eco: no tie-low net with room for the mask of bit 62"
    }
    $mask_pin disconnect
    $tie_net setDoNotTouch 0
    $mask_pin connect $tie_net
    $tie_net setDoNotTouch 1
    lappend touched_nets $hide_net $tie_net
    puts [format "eco: %s (%s) reads %s, %.1f um away, in place of hide_reserved" [$mask_inst getName] \
        [[$mask_inst getMaster] getName] [$tie_net getName] [expr {$best_distance / $dbu}]]
} else {
    lassign $shared_pins hide_pin bit62_sinks
    set mask_inst [$hide_pin getInst]
    set mask_master [[$mask_inst getMaster] getName]
    set hide_input [[$hide_pin getMTerm] getName]
    if {[string match sg13g2_nor2_* $mask_master]} {
        set through inverter
    } elseif {[string match sg13g2_nor2b_* $mask_master] && $hide_input eq "A"} {
        set through wire
    } else {
        error "eco: the shared mask of bits 62 and 63 is a $mask_master with hide_reserved on $hide_input, not a NOR"
    }
    set other_net NULL
    foreach iterm [$mask_inst getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $hide_pin} {
            set other_net [$iterm getNet]
        }
    }
    set mask_net [[output_iterm $mask_inst] getNet]

    # A NOR with hide_reserved low inverts the other term, and a NOR whose other input is inverted passes it
    if {$through eq "inverter"} {
        lassign [center_of [[lindex $bit62_sinks 0] getInst]] x y
        set inverter [take_spare sg13g2_inv_2 $x $y]
        release_spare $inverter
        set unmasked [odb::dbNet_create $block u_config.eco_bit62_unmasked]
        [$inverter findITerm A] connect $other_net
        [$inverter findITerm Y] connect $unmasked
        set through [$inverter getName]
    } else {
        set unmasked $other_net
    }
    foreach sink $bit62_sinks {
        $sink disconnect
        $sink connect $unmasked
    }
    lappend touched_nets $other_net $unmasked $mask_net
    puts "eco: bit 62 reads [$other_net getName] through $through in place of [$mask_inst getName] ($mask_master), which keeps masking bit 63"
}

# Route the changed nets only
file mkdir $::env(OUT_DIR)
set routed_nets [route_changed $touched_nets]
time_extracted eco

# Protect gates on long new routes with spare diodes
# Each violating net takes the free spare diode nearest to its first gate, and is routed again.
set antenna_count [check_antennas -report_file $::env(OUT_DIR)/antenna.rpt]
for {set round 1} {$antenna_count && $round <= 3} {incr round} {
    set stream [open $::env(OUT_DIR)/antenna.rpt]
    set report [read $stream]
    close $stream
    set diode_nets {}
    foreach {match net_name} [regexp -all -inline -line {^\s*Net:?\s+(\S+)} $report] {
        set net [$block findNet $net_name]
        if {$net eq "NULL" || $net in $diode_nets} continue
        set sink ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set sink [$iterm getInst]
                break
            }
        }
        if {$sink eq ""} continue
        lassign [center_of $sink] x y
        set diode [take_spare $spare_diode_cell $x $y]
        $diode setDoNotTouch 0
        [$diode findITerm A] connect $net
        lappend diode_nets $net
        puts "eco: $net_name takes spare diode [$diode getName]"
    }
    if {![llength $diode_nets]} {
        error "eco: $antenna_count antenna violations, and no net read from the report"
    }
    incr routed_nets [route_changed $diode_nets]
    set antenna_count [check_antennas -report_file $::env(OUT_DIR)/antenna.rpt]
}
puts "route: [router_violations] router violations, $antenna_count antenna violations"

# Trace the scan chains, which the ECO must leave as they are
check_chains_kept

# Record the spares that the ECO used
set used_by_master [dict create]
set stream [open $::env(OUT_DIR)/spares_used.txt w]
puts $stream "# instance master x_um y_um output_net"
foreach inst $used_spares {
    lassign [center_of $inst] x y
    set output [output_iterm $inst]
    set output_net [expr {$output ne "NULL" && [$output getNet] ne "NULL" ? [[$output getNet] getName] : "-"}]
    puts $stream [format "%s %s %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] [expr {$x / $dbu}] \
        [expr {$y / $dbu}] $output_net]
    dict incr used_by_master [[$inst getMaster] getName]
}
close $stream
dict for {master count} $used_by_master {
    puts "eco: spares used, $master $count"
}
puts "eco: [llength $used_spares] spares used, 0 cells added, moved, resized or removed"
puts "eco: $routed_nets nets torn up and routed again"
report_changed_nets $base_states

# Time the extracted wires at both corners
time_extracted final
report_and_save
