# PSFP revision B ECO on spare cells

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

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name in the base database"
    }
    return $net
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Return 1 when every sink behind this pin is a scan data input, 0 when none is, and stop on a mix
proc scan_only {iterm} {
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
        return [expr {[[$iterm getMTerm] getName] eq $::scan_data_pin}]
    }
    set net [[output_iterm $inst] getNet]
    set kinds {}
    foreach sink [$net getITerms] {
        if {[$sink isInputSignal]} {
            lappend kinds [scan_only $sink]
        }
    }
    set kinds [lsort -unique $kinds]
    if {[llength $kinds] != 1} {
        error "eco: [$inst getName] drives scan and function sinks together"
    }
    return [lindex $kinds 0]
}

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
set touched_nets {}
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

# Read the logic netlist
# It is one flat module of library cells, written by synthesis from the ECO's logic onto the spare masters.
set stream [open $::env(ECO_NETLIST)]
set netlist_text [read $stream]
close $stream
regsub -all {/\*.*?\*/} $netlist_text {} netlist_text
set cells {}
foreach {match master name pins} [regexp -all -inline {(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $netlist_text] {
    set connections {}
    foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()\s]+)\s*\)} $pins] {
        lappend connections $pin $net
    }
    lappend cells [list $master $name $connections]
}
puts "eco: [llength $cells] cells in the logic netlist"

# Map the logic's ports to the meter's stage 6 registers
set port_nets [dict create desc u_meter.s6_desc on_wire0 {u_meter.s6_config0[62]} on_wire1 {u_meter.s6_config1[62]} \
    bank u_meter.s6_config_bank]
for {set bit 0} {$bit < 16} {incr bit} {
    dict set port_nets "length\[$bit\]" "u_meter.s6_length\[$bit\]"
}

# Give every function load of the length register to the charge
# Scan data inputs, and buffers that only serve them, stay on the register, so the chains are unchanged.
set moved_loads 0
set anchors [dict create]
for {set bit 0} {$bit < 16} {incr bit} {
    set length_net [find_net "u_meter.s6_length\[$bit\]"]
    set charge_net [odb::dbNet_create $block "u_meter.charge\[$bit\]"]
    dict set port_nets "charge\[$bit\]" [$charge_net getName]
    set load_x 0.0
    set load_y 0.0
    set count 0
    foreach iterm [$length_net getITerms] {
        if {![$iterm isInputSignal] || [scan_only $iterm]} continue
        $iterm disconnect
        $iterm connect $charge_net
        incr moved_loads
        lassign [center_of [$iterm getInst]] x y
        set load_x [expr {$load_x + $x}]
        set load_y [expr {$load_y + $y}]
        incr count
    }
    dict set anchors "charge\[$bit\]" [list [expr {$load_x / $count}] [expr {$load_y / $count}]]
    dict set anchors "length\[$bit\]" [center_of [[$length_net getFirstOutput] getInst]]
    lappend touched_nets $length_net $charge_net
}
puts "eco: $moved_loads loads moved from the length register to the charge"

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
# another term between both bits, bit 62's reader takes that other term through a spare inverter, which is the NOR
# with hide_reserved low, and bit 63 keeps the shared gate.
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
    if {![string match sg13g2_nor2_* [[$mask_inst getMaster] getName]]} {
        error "eco: the shared mask of bits 62 and 63 is a [[$mask_inst getMaster] getName], not a NOR"
    }
    set other_net NULL
    foreach iterm [$mask_inst getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $hide_pin} {
            set other_net [$iterm getNet]
        }
    }
    set mask_net [[output_iterm $mask_inst] getNet]
    lassign [center_of [[lindex $bit62_sinks 0] getInst]] x y
    set inverter [take_spare sg13g2_inv_2 $x $y]
    release_spare $inverter
    set unmasked [odb::dbNet_create $block u_config.eco_bit62_unmasked]
    [$inverter findITerm A] connect $other_net
    [$inverter findITerm Y] connect $unmasked
    foreach sink $bit62_sinks {
        $sink disconnect
        $sink connect $unmasked
    }
    lappend touched_nets $other_net $unmasked $mask_net
    puts "eco: bit 62 reads [$other_net getName] through [$inverter getName] in place of [$mask_inst getName], which keeps masking bit 63"
}

# Route the changed nets only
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

proc worst_slack {corner delay} {
    set worst 1e9
    foreach path_end [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    return $worst
}

proc time_extracted {label} {
    read_corner_spefs $::env(OUT_DIR) $::env(DESIGN)
    foreach corner {slow fast} {
        puts [format "%s: %s corner, setup %.3f ns, hold %.3f ns" $label $corner [worst_slack $corner max] \
            [worst_slack $corner min]]
    }
}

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
set marker_count 0
if {[file exists $::env(OUT_DIR)/drc.rpt]} {
    set marker_count [regexp -all -line {violation type} [read [open $::env(OUT_DIR)/drc.rpt]]]
}
puts "route: $marker_count router violations, $antenna_count antenna violations"

# Trace the scan chains, which the ECO must leave as they are
source $::env(FLOW_DIR)/scan_trace.tcl
set errors [check_scan_chains $::env(CHAINS_FILE)]
if {$errors} {
    error "eco: $errors scan chains do not trace"
}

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
puts "eco: [llength $used_spares] spares used, 0 cells added, moved, resized or removed, $routed_nets nets routed again"

# Time the extracted wires at both corners
time_extracted final
report_checks -corner slow -path_delay max -through [get_nets {u_meter.charge*}] -group_path_count 5 \
    -endpoint_path_count 1 -format end
report_checks -corner slow -path_delay max -through [get_nets {u_meter.charge*}] -format full_clock_expanded
report_checks -corner fast -path_delay min -through [get_nets {u_meter.charge*}] -group_path_count 5 \
    -endpoint_path_count 1 -format end
report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -corner fast -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
puts "final: [check_antennas] antenna violations"

# Save
write_db $::env(OUT_DIR)/$::env(DESIGN).odb
write_def $::env(OUT_DIR)/$::env(DESIGN).def
write_verilog $::env(OUT_DIR)/$::env(DESIGN).v
