# PSFP fill and final timing

source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/corner_spef.tcl
source $::env(FLOW_DIR)/route_steps.tcl
source $rc_setup

# Fill the rows
# Only plain fill cells are used, because the decap cells break a Metal1 rule of the kit's deck.
filler_placement $fill_cells
global_connect
check_placement

# Trace the scan chains again, after the repairs put buffers on them
source $::env(FLOW_DIR)/scan_trace.tcl
set errors [check_scan_chains $::env(CHAINS_FILE)]
if {$errors} {
    error "final: $errors scan chains do not trace"
}

# Save
file mkdir $::env(OUT_DIR)
write_db $::env(OUT_DIR)/$::env(DESIGN).odb
write_def $::env(OUT_DIR)/$::env(DESIGN).def
write_verilog $::env(OUT_DIR)/$::env(DESIGN).v

# Time the extracted wires at both corners, the shift paths included
unset_case_analysis [get_ports $scan_enable_port]
read_corner_spefs $::env(OUT_DIR) $::env(DESIGN)
reference_ports_on_wires final {
    unset_case_analysis [get_ports $scan_enable_port]
} {
    reread_corner_spefs $::env(OUT_DIR) $::env(DESIGN)
}
foreach corner {slow fast} {
    puts [format "final: %s corner, setup %.3f ns, hold %.3f ns" $corner [worst_slack $corner max] [worst_slack $corner min]]
    report_checks -corner $corner -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
    report_checks -corner $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
}
report_tns -digits 3
report_tns -min -digits 3

# Count the slew, load and fanout violations against the libraries' limits on the extracted wires
puts [format "final: %d slew, %d capacitance and %d fanout violations" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# Time the paths that revision B's charge lengthens against their reserve
# Revision B adds its charge logic on spares between the stage-6 length registers and the stage-7 registers, and
# closes only if the base keeps these paths within the reserve of synthesis.
source $::env(RESERVE_SDC)
set reserve_paths [find_timing_paths -corner slow -path_delay max -from [get_cells {u_meter.s6_length*}] \
    -to [get_cells {u_meter.s7_*}] -group_path_count 1]
if {![llength $reserve_paths]} {
    error "final: no path from the stage-6 length registers to stage 7"
}
puts [format "final: charge reserve, slack %.3f ns at the slow corner" [get_property [lindex $reserve_paths 0] slack]]
report_design_area
puts "final: [check_antennas] antenna violations"
