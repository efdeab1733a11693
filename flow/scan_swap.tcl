# PSFP scan flop swap

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)

read_db $::env(IN_DB)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $scan_enable_port]
set tie_master [$db findMaster $tie_low_cell]

# Swap each flop for its scan twin, keeping name and connections
set swapped {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_flops $name]} continue
    set scan_master [$db findMaster [dict get $scan_flops $name]]
    set instance_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne ""} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $instance_name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm $scan_enable_pin] connect $scan_enable
    lappend swapped $scan_inst
}
puts "scan swap: [llength $swapped] flops swapped"

# Stop on any flop that has no scan twin
set plain {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    error "scan swap: [llength $plain] flops have no scan twin, such as [lindex $plain 0]"
}

# Tie the scan data pins low until the chains are stitched
# One tie cell serves at most as many flops as the library's fanout limit allows.
set tie_count 0
for {set first 0} {$first < [llength $swapped]} {incr first $tie_fanout} {
    set tie [odb::dbInst_create $block $tie_master scan_tie_$tie_count]
    set net [odb::dbNet_create $block scan_tie_net_$tie_count]
    [$tie findITerm $tie_low_pin] connect $net
    foreach scan_inst [lrange $swapped $first [expr {$first + $tie_fanout - 1}]] {
        [$scan_inst findITerm $scan_data_pin] connect $net
    }
    incr tie_count
}
puts "scan swap: $tie_count tie cells on the scan data pins"

# Save
file mkdir $::env(OUT_DIR)
write_db $::env(OUT_DIR)/$::env(DESIGN).odb
