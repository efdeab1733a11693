# PSFP cell breakdown dump

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)
set stage $::env(STAGE)
set timed [expr {[info exists ::env(NETS_FILE)] && [info exists ::env(SDC_FILE)]}]

# Read the libraries when the nets are to be timed
if {$timed} {
    define_corners slow fast
    read_liberty -corner slow $slow_cell_lib
    foreach lib $slow_macro_libs {
        read_liberty -corner slow $lib
    }
    read_liberty -corner fast $fast_cell_lib
    foreach lib $fast_macro_libs {
        read_liberty -corner fast $lib
    }
}

# Read the stage, either the synthesized netlist or a layout database
if {[info exists ::env(NETLIST)]} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
} else {
    read_db $::env(IN_DB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {name} {
    string map {\\ {}} $name
}

# Write one line per instance with the area of its master
set area_of [dict create]
set out [open $::env(OUT_FILE) w]
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $area_of $master_name]} {
        dict set area_of $master_name [format %.4f [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]]
    }
    puts $out "$stage [plain_name [$inst getName]] $master_name [dict get $area_of $master_name]"
    incr count
}
close $out
puts "cell breakdown: $stage, $count instances written to $::env(OUT_FILE)"

if {![info exists ::env(NETS_FILE)]} {
    exit
}

# Time the stage as the repairs saw it
# The scan enable is left free as in the clock tree and global route repairs, so that the shift paths are timed
# for hold too. SLOW_SPEF_FILE and FAST_SPEF_FILE give each corner its own scaled wires, SPEF_FILE gives one file to
# both, and without either the wires are estimated from the placement.
if {$timed} {
    set tree_built [expr {$stage in {cts groute route final}}]
    if {$tree_built} {
        set ::clock_tree_built 1
    }
    read_sdc $::env(SDC_FILE)
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    unset_case_analysis [get_ports $scan_enable_port]
    if {[info exists ::env(SLOW_SPEF_FILE)] || [info exists ::env(FAST_SPEF_FILE)]} {
        source $rc_setup
        foreach corner {slow fast} {
            set variable [string toupper $corner]_SPEF_FILE
            if {![info exists ::env($variable)]} {
                error "cell breakdown: $variable is not set, and each corner needs its own SPEF"
            }
            read_spef -corner $corner $::env($variable)
            puts "cell breakdown: $corner corner timed on $::env($variable)"
        }
    } elseif {[info exists ::env(SPEF_FILE)]} {
        source $rc_setup
        read_spef -corner slow $::env(SPEF_FILE)
        read_spef -corner fast $::env(SPEF_FILE)
        puts "cell breakdown: both corners timed on $::env(SPEF_FILE)"
    } else {
        source $::env(FLOW_DIR)/corner_rc.tcl
        estimate_parasitics -placement
    }
}

proc format_number {value} {
    if {$value eq "" || abs($value) > 1e6} {
        return -
    }
    format %.3f $value
}

# Write one line per signal net: name, driver, setup slack, hold slack, early arrival at the driver, loads
set out [open $::env(NETS_FILE) w]
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set driver -
    set driver_pin ""
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin "[plain_name [$inst getName]]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
            set driver $pin
            set driver_pin "[$inst getName]/[[$iterm getMTerm] getName]"
        } else {
            lappend loads $pin
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver port:[plain_name [$bterm getName]]
        } else {
            lappend loads port:[plain_name [$bterm getName]]
        }
    }
    set timing {- - -}
    if {$timed && $driver_pin ne ""} {
        set sta_pin [get_pins -quiet $driver_pin]
        if {[llength $sta_pin]} {
            set early [expr {min([get_property $sta_pin arrival_min_rise], [get_property $sta_pin arrival_min_fall])}]
            set timing [lmap value [list [get_property $sta_pin slack_max] [get_property $sta_pin slack_min] $early] {
                format_number $value
            }]
        }
    }
    puts $out [join [list [plain_name [$net getName]] $driver {*}$timing [join $loads { }]] \t]
    incr count
}
close $out
puts "cell breakdown: $stage, $count nets written to $::env(NETS_FILE)"
