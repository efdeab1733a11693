# PSFP revision B ECO

source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/corner_rc.tcl
source $::env(FLOW_DIR)/route_steps.tcl
derate_route_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source $::env(FLOW_DIR)/eco_steps.tcl

# Create the logic's cells and nets beside the meter registers they join
set new_insts {}
foreach cell $cells {
    lassign $cell master_name name connections
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master "u_meter.eco_charge[string trim $name _]"]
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
        [$inst findITerm $pin] connect $net
        lappend touched_nets $net
    }
    lappend new_insts $inst
}

# Let bit 62 of the meter configuration through the read path
# The base masks bits 62 and 63 with hide_reserved. The gate that masks bit 62 gets a constant low in place of
# hide_reserved, which leaves bit 63's own gate as it is.
set hide_net [find_net u_config.hide_reserved]
set bit62_net [find_net {u_meter.cfg_rdata[62]}]
set bit62_readers [lmap iterm [$bit62_net getITerms] { $iterm getInst }]
set mask_pins {}
foreach iterm [$hide_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set output [output_iterm [$iterm getInst]]
    set readers [lmap sink [[$output getNet] getITerms] { expr {[$sink isInputSignal] ? [$sink getInst] : [continue]} }]
    if {[llength $readers] && [llength [lmap reader $readers { expr {$reader in $bit62_readers ? [continue] : $reader} }]] == 0} {
        lappend mask_pins $iterm
    }
}
if {[llength $mask_pins] != 1} {
    error "eco: found [llength $mask_pins] gates that mask bit 62 alone, expected one"
}
set mask_pin [lindex $mask_pins 0]
set mask_inst [$mask_pin getInst]
set tie_inst [odb::dbInst_create $block [$db findMaster $tie_low_cell] u_config.eco_tie_on_wire]
set tie_net [odb::dbNet_create $block u_config.eco_on_wire_visible]
[$tie_inst findITerm $tie_low_pin] connect $tie_net
$mask_pin disconnect
$mask_pin connect $tie_net
lappend new_insts $tie_inst
lappend touched_nets $hide_net $tie_net
puts "eco: [$mask_inst getName] ([[$mask_inst getMaster] getName]) reads a constant low in place of hide_reserved"

# Place the new cells
# The charge logic starts at the middle of the loads that it takes over, and the tie cell beside the gate that it
# feeds. Only the new cells are legalized.
remove_fillers
global_connect
set load_x 0
set load_y 0
foreach inst [concat {*}[dict values $charge_loads]] {
    lassign [$inst getLocation] x y
    incr load_x $x
    incr load_y $y
}
set load_center [list [expr {$load_x / $moved_loads}] [expr {$load_y / $moved_loads}]]
set start_locations [dict create]
foreach inst $new_insts {
    if {$inst eq $tie_inst} {
        set center [$mask_inst getLocation]
    } else {
        set center $load_center
    }
    $inst setLocation {*}$center
    $inst setPlacementStatus PLACED
    dict set start_locations $inst $center
}

# Drive the far registers' wires
# The configuration captures sit at the two configuration memories and the descriptor flag further west, several
# hundred microns from the charge logic, so each gets a strong buffer beside its register for the new loads.
set eco_buffer_cell sg13g2_buf_8
foreach {port buffer_name} {on_wire0 eco_on_wire0_buffer on_wire1 eco_on_wire1_buffer desc eco_desc_buffer} {
    set net [find_net [dict get $port_nets $port]]
    set load_pins {}
    foreach iterm [$net getITerms] {
        if {[lsearch -exact $new_insts [$iterm getInst]] >= 0} {
            lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set buffer [insert_buffer -buffer_cell $eco_buffer_cell -load_pins $load_pins \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name u_meter.$buffer_name \
        -net_name u_meter.${buffer_name}_net]
    set buffer_inst NULL
    foreach inst [$block getInsts] {
        if {[string match u_meter.$buffer_name* [$inst getName]]} {
            set buffer_inst $inst
        }
    }
    if {$buffer_inst eq "NULL"} {
        error "eco: no buffer u_meter.$buffer_name after insert_buffer"
    }
    lappend new_insts $buffer_inst
    dict set start_locations $buffer_inst [$buffer_inst getLocation]
    lappend touched_nets {*}[signal_nets $buffer_inst]
}

set movable [dict create]
foreach inst $new_insts {
    dict set movable $inst 1
}
legalize_only $movable

# Report how far legalization took the new cells
set worst_move 0.0
foreach inst $new_insts {
    lassign [dict get $start_locations $inst] start_x start_y
    lassign [$inst getLocation] x y
    set worst_move [expr {max($worst_move, (abs($x - $start_x) + abs($y - $start_y)) / double($dbu))}]
}
puts [format "eco: new cells legalized within %.1f um of their start" $worst_move]

# Time the extracted wires, nominal at both corners
proc time_nominal_extraction {label} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::env(OUT_DIR)/$::env(DESIGN).spef
    read_spef -corner slow $::env(OUT_DIR)/$::env(DESIGN).spef
    read_spef -corner fast $::env(OUT_DIR)/$::env(DESIGN).spef
    report_slack $label
}

file mkdir $::env(OUT_DIR)
set routed_nets [route_changed $touched_nets]
time_nominal_extraction eco

# Size the new logic for its wires
# Synthesis sized the logic without wires. The repair runs on the extracted wires, where only paths through the
# change miss, and changes a few cells at a time on those paths, the base's cells behind the charge included.
# Registers keep their cells, because the clock tree's sinks are frozen. Slack is worth more than area here, since
# the ECO adds so few cells.
set_dont_use $dont_use_cells
set_dont_touch [all_registers]
set_opt_config -area_per_period 20
set resized_insts [dict create]
# The margin covers the sign-off's extraction, which reads paths up to about 0.15 ns later than the flow's.
set eco_setup_margin 0.25
for {set round 1} {$round <= 3 && [worst_slack slow max] < $eco_setup_margin} {incr round} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters $inst [[$inst getMaster] getName]
    }
    repair_timing -setup -setup_margin $eco_setup_margin -few_cells -skip_cell_moves -skip_placing_again -skip_last_gasp \
        -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
    set movable [dict create]
    set repair_nets {}
    set added 0
    foreach inst [$block getInsts] {
        if {![dict exists $masters $inst]} {
            dict set movable $inst 1
            lappend new_insts $inst
            lappend repair_nets {*}[signal_nets $inst]
            incr added
        } elseif {[dict get $masters $inst] ne [[$inst getMaster] getName]} {
            dict set movable $inst 1
            lappend repair_nets {*}[signal_nets $inst]
            if {$inst ni $new_insts} {
                dict set resized_insts $inst 1
            }
        }
    }
    puts "eco: repair round $round added $added cells and resized [dict size $movable] cells"
    if {![llength $repair_nets]} break
    remove_fillers
    legalize_only $movable
    incr routed_nets [route_changed $repair_nets]
    time_nominal_extraction eco
}
set resized [dict size $resized_insts]

# Repair antennas on the new routes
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
        lappend new_insts $inst
        lappend diode_nets {*}[signal_nets $inst]
    }
    legalize_only $movable
    incr routed_nets [route_changed $diode_nets]
    set antenna_count [check_antennas -report_file $::env(OUT_DIR)/antenna.rpt]
}
puts "route: [router_violations] router violations, $antenna_count antenna violations"

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement

# Trace the scan chains, which the ECO must leave as they are
check_chains_kept

# Time the extracted wires at both corners
puts "eco: [llength $new_insts] cells added, $resized resized"
puts "eco: $routed_nets nets torn up and routed again"
report_changed_nets $base_states
time_nominal_extraction final
report_and_save
