# PSFP clock arrival report

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)

# Read one corner, as sign-off times them
set corner $::env(CORNER)
read_liberty [set ${corner}_cell_lib]
foreach lib [set ${corner}_macro_libs] {
    read_liberty $lib
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $rc_setup
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -$::env(PARASITICS)

set block [ord::get_db_block]
set scan_masters [dict values $scan_flops]

proc arrival {inst pin {edge max}} {
    get_property [get_pins [$inst getName]/$pin] arrival_${edge}_rise
}

proc spread {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [lindex $sorted 0] $mean [lindex $sorted end]
}

# Sort the register clock pins by clock
set latencies [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $scan_masters} {
        set pin CLK
    } elseif {$master eq $scan_lockup_cell} {
        set pin GATE_N
    } else {
        continue
    }
    set clock [get_name [get_property [get_pins [$inst getName]/$pin] clocks]]
    dict lappend latencies $clock [arrival $inst $pin]
}

puts "== clock arrival at the registers, $corner corner, late, ns"
puts [format "%-10s %8s %8s %8s %8s %8s %12s" clock registers min mean max skew "off by 0.3"]
dict for {clock values} $latencies {
    lassign [spread $values] low mean high
    set outliers 0
    foreach value $values {
        if {abs($value - $mean) > 0.3} {
            incr outliers
        }
    }
    puts [format "%-10s %8d %8.3f %8.3f %8.3f %8.3f %12d" $clock [llength $values] $low $mean $high [expr {$high - $low}] $outliers]
}

# Compare each SRAM with the flops that capture its read data
puts ""
puts "== SRAM clock against its capture flops, $corner corner, late, ns"
puts [format "%-40s %8s %8s %8s %8s %8s" SRAM clock "flops min" mean max ahead]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set arrivals {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[[$load getInst] getMaster] getName] in $scan_masters} {
                lappend arrivals [arrival [$load getInst] CLK]
            }
        }
    }
    set clock_pin [lindex $sram_clock_pin_names 0]
    set macro_arrival [arrival $inst $clock_pin]
    lassign [spread $arrivals] low mean high
    puts [format "%-40s %8.3f %8.3f %8.3f %8.3f %8.3f" [$inst getName] $macro_arrival $low $mean $high [expr {$mean - $macro_arrival}]]
}

puts ""
puts "== skew between registers joined by a path, $corner corner"
report_clock_skew -digits 3
