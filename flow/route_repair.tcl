# PSFP repair after detailed route

source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/corner_rc.tcl
source $::env(FLOW_DIR)/corner_spef.tcl
source $::env(FLOW_DIR)/route_steps.tcl
derate_route_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
file mkdir $::env(OUT_DIR)

# Buffer the ports that the earlier repairs left bare
# The setup repairs take a port's buffer out where its logic stands right at the pin, and sign-off wants a buffer
# between every port and the logic. The clock ports feed the tree and are left as they are.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_name $source]
    }
}
set bare_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] ne "SIGNAL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [$master getName] eq $antenna_diode_cell} continue
        set isolated 0
        foreach pattern $port_isolation_cells {
            if {[string match $pattern [$master getName]]} {
                set isolated 1
            }
        }
        if {!$isolated} {
            set bare 1
        }
    }
    if {!$bare} continue
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set core_box [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {min(max($pin_x, [$core_box xMin]), [$core_box xMax] - 4 * $row_height) / double($dbu)}]
    set y [expr {min(max($pin_y, [$core_box yMin]), [$core_box yMax] - $row_height) / double($dbu)}]
    # A bus port's brackets would make the buffer's name read as a bit of a bus, so they become underscores.
    set name [string map {[ _ ] _} [$bterm getName]]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -location [list $x $y] \
        -buffer_name ${name}_port_buffer -net_name ${name}_buffered]
    set_dont_touch $buffer
    lappend bare_buffers [$block findInst [get_name $buffer]]
}
puts "repair: [llength $bare_buffers] bare ports buffered"
if {[llength $bare_buffers]} {
    set movable [dict create]
    set bare_nets {}
    foreach buffer $bare_buffers {
        dict set movable $buffer 1
        lappend bare_nets {*}[signal_nets $buffer]
    }
    legalize_only $movable
    route_changed $bare_nets
}

# Leave the scan enable free, so that the shift paths get their hold repair too
unset_case_analysis [get_ports $scan_enable_port]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports $scan_in_port*]

# Time the extracted wires as sign-off does
time_extracted repair
reference_ports_on_wires repair {
    unset_case_analysis [get_ports $scan_enable_port]
    set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports $scan_in_port*]
} {
    reread_corner_spefs $::env(OUT_DIR) $::env(DESIGN)
    report_slack repair
}

# Repair setup and hold on the extracted wires
# The repair changes a few cells at a time on the paths below the margins. Registers, the clock tree and the spares
# keep their cells, and the tie and spare nets their wires, so the tree and the spare plan stay as built.
set held_registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_registers $inst
    }
}
set held_nets [hold_tie_and_spare_nets]
puts "repair: [llength $held_nets] tie and spare nets held"
set changed_cells 0
set routed_nets 0
proc worst_hold {} {
    expr {min([worst_slack slow min], [worst_slack fast min])}
}

for {set round 1} {$round <= $route_repair_rounds && ([worst_slack slow max] < $route_setup_margin ||
        [worst_hold] < $route_hold_margin)} {incr round} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters $inst [[$inst getMaster] getName]
    }
    if {[worst_slack slow max] < $route_setup_margin} {
        repair_timing -setup -setup_margin $route_setup_margin -skip_cell_moves -skip_placing_again -skip_last_gasp \
            -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
    }
    if {[worst_hold] < $route_hold_margin} {
        repair_timing -hold -hold_margin $route_hold_margin -skip_cell_moves -skip_placing_again
    }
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
    time_extracted repair
}

# Repair the slews and loads that the extracted wires put over the libraries' limits
# The timing rounds leave a small repair buffer on a long detour as it is, and the final stage counts it. The step
# runs where the settings ask for it (route_repair_design), because on the base it only changes cells that are
# within the limits already.
if {[info exists route_repair_design] && $route_repair_design} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters $inst [[$inst getMaster] getName]
    }
    repair_design
    set movable [dict create]
    set design_nets {}
    foreach inst [$block getInsts] {
        if {![dict exists $masters $inst] || [dict get $masters $inst] ne [[$inst getMaster] getName]} {
            dict set movable $inst 1
            lappend design_nets {*}[signal_nets $inst]
        }
    }
    puts "repair: [dict size $movable] cells changed for slew and load"
    if {[llength $design_nets]} {
        incr changed_cells [dict size $movable]
        legalize_only $movable
        incr routed_nets [route_changed $design_nets]
        time_extracted repair
    }
}

# Free the registers again, so that a later ECO can reconnect them
# The held nets are freed too, so that the antenna repair can still put a diode on them.
foreach inst $held_registers {
    $inst setDoNotTouch 0
}
release_nets $held_nets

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
puts "route: [router_violations] router violations, $antenna_count antenna violations"
puts "repair: $changed_cells cells changed, $routed_nets nets routed again"

# Save
write_db $::env(OUT_DIR)/$::env(DESIGN).odb
