# PSFP ECO logic synthesis

source $::env(FLOW_DIR)/settings.tcl
set top $::env(ECO_TOP)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $::env(THREADS)

# Read the slow corner and the technology
# A change built on spare cells may use only the spares' logic masters, so every other cell is barred.
set eco_dont_use $dont_use_cells
if {[info exists ::env(ECO_SPARES_ONLY)] && $::env(ECO_SPARES_ONLY)} {
    set stream [open $slow_cell_lib]
    set library_cells [regexp -all -inline {cell\s*\(\s*"?(sg13g2_\w+)} [read $stream]]
    close $stream
    foreach {match cell} $library_cells {
        if {$cell ni $spare_logic_masters} {
            lappend eco_dont_use $cell
        }
    }
}
read_liberty -dont_use $eco_dont_use $slow_cell_lib
read_lef -tech $tech_lef
read_lef -library $cell_lef
set_design_rules -same_polarity

# Read the logic
read_rtl -top $top $::env(ECO_RTL)
link_design $top
read_sdc $::env(ECO_SDC)

# Build
synthesize
report_results
report_cell_usage > $out_dir/$top.cells.rpt
report_checks -path_count 5 > $out_dir/$top.timing.rpt
write_netlist $out_dir/$top.v
