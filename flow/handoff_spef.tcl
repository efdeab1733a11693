# PSFP parasitics of one corner

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)

source $::env(FLOW_DIR)/corner_spef.tcl
read_db $::env(IN_DB)

# Extract with the kit's cut resistances, as sign-off does
# The platform's wire values put a tenth of the kit's via resistance into the database, which moved the clock at
# fast-corner capture flops by up to 0.15 ns, so every level's views take the technology LEF's values.
set kit [kit_cut_resistances]
dict for {layer_name ohms} $kit {
    [[ord::get_db_tech] findLayer $layer_name] setResistance $ohms
}
puts "handoff: cut resistances of the technology LEF in ohms, $kit"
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
