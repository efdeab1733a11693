# PSFP revision B: timing through the charge logic at one corner
# Reads revision B's final database with the parasitics that its sign-off extracted and the standalone hand-off
# constraints of the functional mode, and reports the worst setup (slow corner) or hold (fast corner) path through
# the nets that the charge logic drives. One corner a session, as the sign-off times them.

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)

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

# The charge nets: the logic's outputs into the stage-7 fold and its own internal nets
set charge_nets [get_nets {u_meter.charge* u_meter.eco_charge_net*}]
if {![llength $charge_nets]} {
    error "charge: no charge net in $::env(IN_DB)"
}
set check [expr {$corner eq "slow" ? "max" : "min"}]
set kind [expr {$corner eq "slow" ? "setup" : "hold"}]
set ends [find_timing_paths -path_delay $check -through $charge_nets -group_path_count 1]
if {![llength $ends]} {
    error "charge: no $kind path through the charge nets"
}
report_checks -path_delay $check -through $charge_nets -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay $check -through $charge_nets -format full_clock_expanded -fields {slew cap fanout}
puts [format "charge: %s corner, worst %s slack through the charge %s ns, %d charge nets" $corner $kind \
    [sta::format_time [[lindex $ends 0] slack] 3] [llength $charge_nets]]
