# PSFP timing model of one corner

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)

# Read this corner alone
# With both corners loaded, the fast model would take the slow corner's clock-to-output.
set corner $::env(CORNER)
read_liberty [set ${corner}_cell_lib]
foreach lib [set ${corner}_macro_libs] {
    read_liberty $lib
}
read_db $::env(IN_DB)
read_spef $::env(SPEF_FILE)
report_parasitic_annotation
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Report the block's own slack
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the model
write_timing_model -library_name $::env(DESIGN)_$corner $::env(OUT_LIB)
