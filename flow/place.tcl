# PSFP placement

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

# Place globally, driven by timing
global_placement -timing_driven -density $place_density
foreach flop $capture_flops {
    $flop setPlacementStatus PLACED
}

# Buffer the ports and repair slew, load and fanout
# Repair works to a slew limit of its own, because the library's 2.5 ns lets a small gate drive a long wire.
estimate_parasitics -placement
buffer_ports
set_max_transition $repair_max_slew [current_design]
repair_design

# Legalize
detailed_placement
improve_placement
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
