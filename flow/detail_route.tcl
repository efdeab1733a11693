# PSFP detailed route

source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/route_steps.tcl
read_guides $::env(GUIDE_FILE)
unset_case_analysis [get_ports $scan_enable_port]
source $rc_setup
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Route clocks and signals on Metal1 to Metal5
file mkdir $::env(OUT_DIR)
detailed_route -output_drc $::env(OUT_DIR)/drc.rpt -bottom_routing_layer $detail_bottom_layer \
    -top_routing_layer $max_routing_layer -verbose 1

# Check what routing left
set antenna_count [check_antennas -report_file $::env(OUT_DIR)/antenna.rpt]
puts "route: [router_violations] router violations, $antenna_count antenna violations"

# Save
write_db $::env(OUT_DIR)/$::env(DESIGN).odb
