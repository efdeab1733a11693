# PSFP synthesis

source $::env(FLOW_DIR)/settings.tcl
set top $::env(DESIGN)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $::env(THREADS)

# Read the slow corner, macros last
read_liberty -dont_use $dont_use_cells $slow_cell_lib
foreach lib $slow_macro_libs {
    read_liberty $lib
}

# Free the scan clock gate, which the library marks dont_use
unset_dont_use sg13g2_slgcp_1

# Take wires from the technology, not a wire load model
read_lef -tech $tech_lef
read_lef -library $cell_lef
read_lef -library {*}$macro_lefs

# Keep every register of the RTL by name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set parameters {}
if {$::env(NUM_GATES) ne ""} {
    lappend parameters -parameter NUM_GATES=$::env(NUM_GATES)
}
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
if {[info exists ::env(RESERVE_SDC)] && $::env(RESERVE_SDC) ne ""} {
    read_sdc $::env(RESERVE_SDC)
}

# Keep the clock gates, also those that are always enabled
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Hold back margin for the derate and for placement
# The layout estimate ignores the SDC's 5% derate, and wires along the 5 mm block add about 0.75 ns to the longest
# paths, so synthesis builds every path against 88% of the period with the derate counted.
set_layout_estimate -figures {derate 0.05 aim 0.88}

# Build
synthesize
report_results
report_cell_usage > $out_dir/$top.cells.rpt
report_design_area > $out_dir/$top.area.rpt
report_checks -path_count 10 > $out_dir/$top.timing.rpt
report_checks -from [get_cells {u_meter.s6_length*}] -to [get_cells {u_meter.s7_*}] -path_count 1 > $out_dir/$top.reserve.rpt
write_netlist $out_dir/$top.v
