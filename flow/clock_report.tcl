# PSFP clock arrival report

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)

# Read one corner, as sign-off times them
# A second corner in the same session would give the fast view the slow delays, so each corner runs on its own.
set corner $::env(CORNER)
read_liberty [set ${corner}_cell_lib]
foreach lib [set ${corner}_macro_libs] {
    read_liberty $lib
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Take the extracted wires where there are any, else estimate them
if {[info exists ::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
    set parasitics "extracted"
} else {
    source $rc_setup
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    estimate_parasitics -$::env(PARASITICS)
    set parasitics "$::env(PARASITICS) estimate"
}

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

puts "== clock arrival at the registers, $corner corner, $parasitics, late, ns"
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

# Compare each SRAM port with every flop that captures its read data
# A read port is clocked by the clock pin of its own letter (A_DOUT by A_CLK). The lead is the flop's late clock
# arrival less the SRAM's, as the tree builder measures it.
puts ""
puts "== SRAM clock lead over each capture flop, $corner corner, $parasitics, late, ns"
puts [format "%-40s %6s %8s %8s %8s %8s %8s  %s" SRAM flops clock earliest lead latest lead "earliest flop"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set leads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set clock_pin "[string index [[$iterm getMTerm] getName] 0]_CLK"
        set macro_arrival [arrival $inst $clock_pin]
        foreach load [[$iterm getNet] getITerms] {
            set flop [$load getInst]
            if {[[$flop getMaster] getName] in $scan_masters} {
                dict set leads [$flop getName] [list [arrival $flop CLK] $macro_arrival]
            }
        }
    }
    if {![dict size $leads]} {
        puts [format "%-40s %6d" [$inst getName] 0]
        continue
    }
    set ranked [lsort -real -index 2 [lmap {flop times} $leads {
        lassign $times flop_arrival macro_arrival
        list $flop $flop_arrival [expr {$flop_arrival - $macro_arrival}] $macro_arrival
    }]]
    lassign [lindex $ranked 0] first first_arrival first_lead macro_arrival
    lassign [lindex $ranked end] last last_arrival last_lead
    puts [format "%-40s %6d %8.3f %8.3f %8.3f %8.3f %8.3f  %s" [$inst getName] [dict size $leads] $macro_arrival \
        $first_arrival $first_lead $last_arrival $last_lead [string map {\\ {}} $first]]
}

puts ""
puts "== skew between registers joined by a path, $corner corner"
report_clock_skew -digits 3
