# PSFP detailed route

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
read_guides $::env(GUIDE_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable_port]
source $rc_setup
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Route clocks and signals on Metal1 to Metal5
file mkdir $::env(OUT_DIR)
detailed_route -output_drc $::env(OUT_DIR)/drc.rpt -bottom_routing_layer $detail_bottom_layer \
    -top_routing_layer $max_routing_layer -verbose 1

# Check what routing left
set antenna_count [check_antennas -report_file $::env(OUT_DIR)/antenna.rpt]
set marker_count 0
if {[file exists $::env(OUT_DIR)/drc.rpt]} {
    set marker_count [regexp -all -line {violation type} [read [open $::env(OUT_DIR)/drc.rpt]]]
}
puts "route: $marker_count router violations, $antenna_count antenna violations"

# Save
write_db $::env(OUT_DIR)/$::env(DESIGN).odb
