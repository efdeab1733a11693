# PSFP global route trial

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

# Derate the layers
# The adjustments are set here and never before placement, because the placer reads them too and would inflate the
# cells to make room.
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route, keeping the overflow for the report
file mkdir $::env(OUT_DIR)
global_route -allow_congestion -verbose -congestion_report_file $::env(OUT_DIR)/congestion.rpt

# Time on the routed wires
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end

# Save
write_guides $::env(OUT_DIR)/$::env(DESIGN).guide
write_db $::env(OUT_DIR)/$::env(DESIGN).odb
