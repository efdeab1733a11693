# PSFP design at both corners

source $::env(FLOW_DIR)/settings.tcl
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

# Read the constraints
# Once the tree is built, the port budgets count from the mean arrival at its registers. The clock tree stage sets
# clock_tree_built to 0 before this file, so that it reads them against the ideal clocks.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
# The repairs also keep revision B's charge paths within their reserve of synthesis.
if {[info exists ::env(REPAIR_SDC)]} {
    read_sdc $::env(REPAIR_SDC)
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Choose the port budgets' reference register again on the timed wires
# The constraints choose it as they are read, before the stage times any wire. In the stages that
# port_reference_stages names, they are read again once the wires are timed; the stage's own settings of the test
# controls and the scan inputs are then made again, and the wires timed again, since a load set after the parasitics
# counts only once they are read again.
proc reference_ports_on_wires {stage stage_settings time_wires} {
    if {$stage ni $::port_reference_stages} {
        return
    }
    read_sdc $::env(SDC_FILE)
    if {[info exists ::env(REPAIR_SDC)]} {
        read_sdc $::env(REPAIR_SDC)
    }
    set_propagated_clock [all_clocks]
    uplevel #0 $stage_settings
    uplevel #0 $time_wires
    puts "ports: budgets count from [get_full_name [lindex [at_mean_arrival clk] 3]] on the timed wires"
}
