# PSFP scan chain trace

# Follow a scan path from a net to the next scan data pin or scan output
# Buffers and inverters that repair put on the scan nets are passed through, and so is the lockup latch. A path that
# passes an odd number of inverters is reported as inverted. Ports other than the scan outputs are functional loads of
# a flop and are left aside.
proc next_scan_stage {net} {
    global scan_data_pin scan_lockup_cell scan_out_port
    set found {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        set kind [expr {$inverted ? "inverted" : ""}]
        foreach bterm [$net getBTerms] {
            if {[string match "$scan_out_port\\\[*" [$bterm getName]]} {
                lappend found [list ${kind}port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq $scan_data_pin} {
                lappend found [list ${kind}flop [string map {\\ {}} [$inst getName]]]
            } elseif {$master eq $scan_lockup_cell && $pin eq "D"} {
                lappend pending [[$inst findITerm Q] getNet] $inverted
            } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                lappend pending [[$inst findITerm X] getNet] $inverted
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend pending [[$inst findITerm Y] getNet] [expr {!$inverted}]
            }
        }
    }
    return $found
}

# Trace every chain of a chain file through the netlist and count the chains that differ from it
proc check_scan_chains {chains_file} {
    global scan_in_port scan_out_port
    set block [ord::get_db_block]
    set flop_by_name [dict create]
    foreach inst [$block getInsts] {
        dict set flop_by_name [string map {\\ {}} [$inst getName]] $inst
    }

    set expected [dict create]
    set stream [open $chains_file]
    while {[gets $stream line] >= 0} {
        if {[string match "#*" $line]} continue
        set fields [split $line]
        if {[lindex $fields 0] eq "chain"} {
            set chain [lindex $fields 1]
            dict set expected $chain {}
        } elseif {[lindex $fields 0] ne "lockup"} {
            dict lappend expected $chain [lindex $fields 2]
        }
    }
    close $stream

    set errors 0
    dict for {chain flops} $expected {
        set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
        set traced {}
        while {1} {
            set next [next_scan_stage $net]
            if {[llength $next] != 1} {
                puts "scan trace: chain $chain forks or ends after [llength $traced] flops: $next"
                incr errors
                break
            }
            lassign [lindex $next 0] kind name
            if {[string match inverted* $kind]} {
                puts "scan trace: chain $chain is inverted before $name"
                incr errors
                break
            }
            if {$kind eq "port"} {
                if {$name ne "$scan_out_port\[$chain\]"} {
                    puts "scan trace: chain $chain ends at $name"
                    incr errors
                }
                break
            }
            lappend traced $name
            set net [[[dict get $flop_by_name $name] findITerm Q] getNet]
        }
        if {$traced ne $flops} {
            puts "scan trace: chain $chain traces [llength $traced] flops, not the [llength $flops] of $chains_file"
            incr errors
        } else {
            puts "scan trace: chain $chain traced, [llength $traced] flops"
        }
    }
    return $errors
}
