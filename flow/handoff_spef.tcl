# PSFP parasitics of one corner

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)

source $::env(FLOW_DIR)/corner_spef.tcl
read_db $::env(IN_DB)

# Extract with the rules and cut resistances of the final timing
if {$extraction_cut_resistance eq "kit"} {
    dict for {layer_name ohms} [kit_cut_resistances] {
        [[ord::get_db_tech] findLayer $layer_name] setResistance $ohms
    }
}
extract_parasitics -ext_model_file $extraction_rules
set spef $::env(OUT_SPEF)
set raw $spef.raw
write_spef $raw

# Scale the corner's resistance and capacitance
# The rules are nominal, so the factor of the flow's estimates goes into the unit lines. Every resistance and
# capacitance in the file then moves by exactly that factor, vias and couplings included.
set scale [set $::env(CORNER)_rc_scale]
set source [open $raw]
set sink [open $spef w]
set units 0
while {[gets $source line] >= 0} {
    if {[regexp {^\*([CR])_UNIT 1 (\S+)$} $line -> kind unit]} {
        set line "*${kind}_UNIT $scale $unit"
        incr units
    }
    puts $sink $line
    if {$line eq "*NAME_MAP"} break
}
fcopy $source $sink
close $source
close $sink
file delete $raw
if {$units != 2} {
    error "handoff: found $units of the two unit lines in the extracted SPEF"
}
puts "handoff: $::env(CORNER) corner, resistance and capacitance scaled by $scale"
