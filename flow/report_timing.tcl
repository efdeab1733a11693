# PSFP placed timing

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
estimate_parasitics -placement

# Report setup
puts "== worst slack and total negative slack (setup, slow corner)"
report_worst_slack -max -digits 3
report_tns -digits 3
set failing [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
puts "failing endpoints [llength $failing]"

puts "== worst paths"
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3

puts "== reset recovery and removal"
report_checks -path_group asynchronous -path_delay min_max -format end -group_path_count 5

puts "== 20 worst endpoints"
set path_ends [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
foreach path_end [lrange $path_ends 0 19] {
    set endpoint [get_property $path_end endpoint]
    puts [format "%8.3f  %-8s %s" [get_property $path_end slack] [get_name [get_property $path_end endpoint_clock]] [get_full_name $endpoint]]
}

# Report the cell mix
puts "== cells"
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [[$inst getMaster] getName]
}
puts "instances [tcl::mathop::+ {*}[dict values $counts]]"
foreach master {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_slgcp_1 sg13g2_tielo} {
    puts [format "%-20s %d" $master [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]]
}
report_design_area
