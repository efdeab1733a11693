# PSFP revision B ECO steps

source $::env(FLOW_DIR)/scan_trace.tcl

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

# Check that the scan chains trace as in the base
proc check_chains_kept {} {
    set errors [check_scan_chains $::env(CHAINS_FILE)]
    if {$errors} {
        error "eco: $errors scan chains do not trace"
    }
}

# Report the paths through the charge and the worst paths, then save
proc report_and_save {} {
    report_checks -corner slow -path_delay max -through [get_nets {u_meter.charge*}] -group_path_count 5 \
        -endpoint_path_count 1 -format end
    report_checks -corner slow -path_delay max -through [get_nets {u_meter.charge*}] -format full_clock_expanded
    report_checks -corner fast -path_delay min -through [get_nets {u_meter.charge*}] -group_path_count 5 \
        -endpoint_path_count 1 -format end
    report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
    report_checks -corner fast -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
    puts "final: [check_antennas] antenna violations"
    puts [format "final: %d slew, %d capacitance and %d fanout violations" [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

    write_db $::env(OUT_DIR)/$::env(DESIGN).odb
    write_def $::env(OUT_DIR)/$::env(DESIGN).def
    write_verilog $::env(OUT_DIR)/$::env(DESIGN).v
}

# Return each signal net's pins and wire, by name
proc net_states {} {
    set states [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
        set wiring {}
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set length [$wire length]
            for {set index 0} {$index < $length} {incr index} {
                lappend wiring [$wire getOpcode $index] [$wire getData $index]
            }
        }
        dict set states [$net getName] [list [lsort $pins] $wiring]
    }
    return $states
}

# Report the nets that differ from the base in pins or wire, as a comparison of the two DEFs counts them
# The router also moves wires of nets that the ECO never tore up, so the count of nets routed again falls short.
proc report_changed_nets {base_states} {
    set states [net_states]
    set added 0
    set changed 0
    set removed 0
    dict for {name state} $states {
        if {![dict exists $base_states $name]} {
            incr added
        } elseif {[dict get $base_states $name] ne $state} {
            incr changed
        }
    }
    dict for {name state} $base_states {
        if {![dict exists $states $name]} {
            incr removed
        }
    }
    puts "eco: [expr {$added + $changed + $removed}] nets differ from the base in pins or wiring,\
        $added new, $changed changed and $removed removed"
}

# Record the base's nets
set base_states [net_states]

# Read the logic netlist
# It is one flat module of library cells, written by synthesis from the ECO's logic.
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

proc inverts {inst} {
    regexp {^sg13g2_inv} [[$inst getMaster] getName]
}

# Move the scan data inputs behind this net back onto the register's own net, and return how many moved
proc lift_scan_inputs {net odd register_net} {
    set lifted 0
    foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set inst [$sink getInst]
        if {[is_buffer $inst]} {
            incr lifted [lift_scan_inputs [[output_iterm $inst] getNet] [expr {$odd ^ [inverts $inst]}] $register_net]
        } elseif {[[$sink getMTerm] getName] eq $::scan_data_pin} {
            if {$odd} {
                error "eco: [$inst getName] takes the register inverted on its scan input"
            }
            $sink disconnect
            $sink connect $register_net
            lappend ::touched_nets $net
            incr lifted
        }
    }
    return $lifted
}

# Give every function load of the length register to the charge
# Scan data inputs, and buffers that only serve them, stay on the register, so the chains are unchanged. A repair
# can leave the next flop's scan input behind buffers or inverter pairs that also drive function loads. Such an
# input is moved back onto the register's net, which carries the same value, so that the tree moves whole.
set touched_nets {}
set moved_loads 0
set lifted_inputs 0
set charge_loads [dict create]
for {set bit 0} {$bit < 16} {incr bit} {
    set length_net [find_net "u_meter.s6_length\[$bit\]"]
    foreach iterm [$length_net getITerms] {
        if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]] || ![catch {scan_only $iterm}]} continue
        set inst [$iterm getInst]
        incr lifted_inputs [lift_scan_inputs [[output_iterm $inst] getNet] [inverts $inst] $length_net]
    }
    set charge_net [odb::dbNet_create $block "u_meter.charge\[$bit\]"]
    dict set port_nets "charge\[$bit\]" [$charge_net getName]
    foreach iterm [$length_net getITerms] {
        if {![$iterm isInputSignal] || [scan_only $iterm]} continue
        $iterm disconnect
        $iterm connect $charge_net
        incr moved_loads
        dict lappend charge_loads $bit [$iterm getInst]
    }
    lappend touched_nets $length_net $charge_net
}
puts "eco: $lifted_inputs scan inputs moved back onto the length registers"
puts "eco: $moved_loads loads moved from the length register to the charge"
