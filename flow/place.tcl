# PSFP placement

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)

read_liberty $slow_cell_lib
foreach lib $slow_macro_libs {
    read_liberty $lib
}
read_db $::env(IN_DB)
read_sdc $::env(SDC_FILE)
read_sdc $::env(REPAIR_SDC)
source $rc_setup
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# Pull each SRAM output's capture flop up to its pin
# The SRAMs take over 5 ns from clock to output at the slow corner, which leaves the capture flop no time for a
# wire. The flops are held in place through global placement and then legalized with the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_flops]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gap [expr {round($macro_halo * $dbu)}]
set capture_flops {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro_box [$inst getBBox]
    set facing_down [expr {[$inst getOrient] eq "R0"}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
        if {[llength $loads] != 1} continue
        set flop [[lindex $loads 0] getInst]
        if {[[$flop getMaster] getName] ni $scan_masters} continue
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        if {$facing_down} {
            set y [expr {[$macro_box yMin] - $gap - $row_height}]
        } else {
            set y [expr {[$macro_box yMax] + $gap}]
        }
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        lappend capture_flops $flop
    }
}
puts "place: [llength $capture_flops] SRAM capture flops pulled to their pins"

# Hold register groups in their boxes during global placement
# Each entry names its registers by pattern and gives a box in um. The registers are laid out in rows across the
# box in the order of their names, and the logic between them is placed around them.
set held_registers {}
if {[info exists register_boxes]} {
    set core_box [$block getCoreArea]
    foreach {pattern box} $register_boxes {
        set members {}
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
                lappend members $inst
            }
        }
        set members [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $members]
        lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
        set first_row [expr {int(ceil(($y1 - [$core_box yMin]) / double($row_height)))}]
        set last_row [expr {int(floor(($y2 - [$core_box yMin]) / double($row_height))) - 1}]
        set rows [expr {$last_row - $first_row + 1}]
        set per_row [expr {int(ceil([llength $members] / double($rows)))}]
        set pitch [expr {($x2 - $x1) / $per_row}]
        set index 0
        foreach inst $members {
            set row [expr {$first_row + $index / $per_row}]
            set x [expr {$x1 + ($index % $per_row) * $pitch}]
            set y [expr {[$core_box yMin] + $row * $row_height}]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend held_registers $inst
            incr index
        }
        puts "place: [llength $members] registers of $pattern held in $box, $per_row to a row"
    }
}

# Share the SRAMs' tie cells
# Synthesis ties the bit masks, test inputs and delay selects of every SRAM to one constant, and the repair would
# give each of those 4,630 pins a tie cell of its own. Neighbouring pins of one macro share a tie cell instead, up
# to the fanout limit, and the repair leaves these nets whole.
set db [ord::get_db]
set sram_tie_count 0
set sram_tie_pins 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set groups [dict create]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} continue
        foreach driver [$net getITerms] {
            set tie_master [[$driver getInst] getMaster]
            if {[$driver isOutputSignal] && [$tie_master getName] in [list $tie_high_cell $tie_low_cell]} {
                dict lappend groups [$tie_master getName] [list [[$iterm getBBox] xMin] $iterm]
            }
        }
    }
    dict for {tie_name members} $groups {
        set tie_pin [expr {$tie_name eq $tie_high_cell ? $tie_high_pin : $tie_low_pin}]
        set members [lsort -integer -index 0 $members]
        for {set first 0} {$first < [llength $members]} {incr first $tie_fanout} {
            set tie [odb::dbInst_create $block [$db findMaster $tie_name] sram_tie_$sram_tie_count]
            set net [odb::dbNet_create $block sram_tie_net_$sram_tie_count]
            [$tie findITerm $tie_pin] connect $net
            foreach member [lrange $members $first [expr {$first + $tie_fanout - 1}]] {
                set iterm [lindex $member 1]
                $iterm disconnect
                $iterm connect $net
                incr sram_tie_pins
            }
            $net setDoNotTouch 1
            incr sram_tie_count
        }
    }
}
global_connect
puts "place: $sram_tie_count tie cells for $sram_tie_pins SRAM pins"

# Buffer the test control ports at their pins
# buffer_ports skips inputs under case analysis, and the mission mode holds scan_en and test_mode constant, so they
# get their port buffers here. Without dont_touch the placer would take them out again, and without the fixed place
# it would pull them far into the core.
set core_box [$block getCoreArea]
set port_buffers {}
foreach port $test_control_ports {
    lassign [[$block findBTerm $port] getFirstPinLocation] found pin_x pin_y
    set x [expr {min(max($pin_x, [$core_box xMin]), [$core_box xMax] - $row_height) / double($dbu)}]
    set y [expr {min(max($pin_y, [$core_box yMin]), [$core_box yMax] - $row_height) / double($dbu)}]
    set buffer [insert_buffer -net $port -buffer_cell $port_buffer_cell -location [list $x $y] \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered]
    set_dont_touch $buffer
    set buffer [$block findInst [get_name $buffer]]
    $buffer setPlacementStatus FIRM
    lappend port_buffers $buffer
}

# Set the repair limits
# Repair works to a slew limit of its own, because the library's 2.5 ns lets a small gate drive a long wire. The
# fanout limit is the library's, set again so that the resets and test controls get their trees even from a library
# that leaves it out.
set_max_transition $repair_max_slew [current_design]
set_max_fanout $repair_max_fanout [current_design]

# Plan the static nets after placement, and keep them out of it
source $::env(FLOW_DIR)/static_nets.tcl

# Place globally, driven by timing
global_placement -timing_driven -density $place_density
foreach inst [concat $capture_flops $port_buffers $held_registers] {
    $inst setPlacementStatus PLACED
}

release_static_nets

# Add the spare cells
source $::env(FLOW_DIR)/spares.tcl
plan_static_nets

# Buffer the other ports and repair slew, load and fanout on the placed wires
estimate_parasitics -placement
buffer_ports
repair_design

# Legalize
detailed_placement

# Hold the spares where the legalizer put them
# Placement improvement would pull the spare flops and buffers toward their clock, scan and reset nets, away from
# their groups.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
improve_placement

# Take out the placement's buffers that have time to spare
# Timing-driven placement buffers long wires while the cells are still spread, and keeps most of those buffers
# once the wires are short. A buffer with this much setup slack at its output is taken out, and the design repair
# buffers its net again where slew, load or fanout need it.
estimate_parasitics -placement
set spare_time {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]] || [[$inst getMaster] getName] ni $placement_buffers} continue
    if {[get_property [get_pins [get_name $inst]/X] slack_max] >= $buffer_removal_slack} {
        lappend spare_time [get_name $inst]
    }
}
puts "place: [llength $spare_time] placement buffers with $buffer_removal_slack ns or more of setup slack removed"
if {[llength $spare_time]} {
    remove_buffers {*}$spare_time
}
repair_design
detailed_placement

# Repair setup on the placed wires
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Summarize
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

# Save
file mkdir $::env(OUT_DIR)
write_db $::env(OUT_DIR)/$::env(DESIGN).odb
write_def $::env(OUT_DIR)/$::env(DESIGN).def
