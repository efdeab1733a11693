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
