# PSFP standalone constraints check

source $::env(FLOW_DIR)/settings.tcl

# Read the hand-off netlist with the slow libraries
read_liberty $slow_cell_lib
foreach lib $slow_macro_libs {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# Read the constraints alone
puts "== reading $::env(SDC_FILE)"
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts "== read $::env(SDC_FILE)"

# Show the port delays as the timer holds them
report_checks -from [all_inputs] -path_delay min_max -format end
report_checks -to [all_outputs] -path_delay min_max -format end
