# PSFP fill and final timing

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/corner_spef.tcl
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
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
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

# Time the extracted wires at both corners
read_corner_spefs $::env(OUT_DIR) $::env(DESIGN)
proc worst_slack {corner delay} {
    set worst 1e9
    foreach path_end [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    return $worst
}
foreach corner {slow fast} {
    puts [format "final: %s corner, setup %.3f ns, hold %.3f ns" $corner [worst_slack $corner max] [worst_slack $corner min]]
    report_checks -corner $corner -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
    report_checks -corner $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
}
report_tns -digits 3
report_tns -min -digits 3
report_design_area
puts "final: [check_antennas] antenna violations"
