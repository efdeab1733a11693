# PSFP extracted parasitics by corner

# Return the cut layers' resistances of the technology LEF, in ohms a cut
proc kit_cut_resistances {} {
    set lef [open $::tech_lef]
    set resistances [dict create]
    set layer_name ""
    set cut 0
    while {[gets $lef line] >= 0} {
        if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer_name $name
            set cut 0
        } elseif {[regexp {^END\s} $line]} {
            set layer_name ""
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && $layer_name ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set resistances $layer_name $ohms
        }
    }
    close $lef
    if {![dict size $resistances]} {
        error "extraction: no cut resistance in $::tech_lef"
    }
    return $resistances
}

# Extract the routed wires and read them at each corner
# Sign-off takes the extraction rules' capacitance times a factor for each corner, so the flow's timing does the same.
proc read_corner_spefs {out_dir design} {
    # Set the kit's cut resistances for the extraction
    # The platform's wire values write their via resistance into the database, a tenth of the kit's 20 ohms a cut on
    # Via1, and the extraction takes its vias from there. Sign-off extracts with the kit's. The estimates get the
    # platform's values back afterwards.
    set fitted {}
    if {$::extraction_cut_resistance eq "kit"} {
        set tech [ord::get_db_tech]
        set kit [kit_cut_resistances]
        dict for {layer_name ohms} $kit {
            set layer [$tech findLayer $layer_name]
            lappend fitted $layer [$layer getResistance]
            $layer setResistance $ohms
        }
        puts "extraction: cut resistances of the technology LEF in ohms, $kit"
    }
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $out_dir/$design.spef
    foreach {layer ohms} $fitted {
        $layer setResistance $ohms
    }

    # Scale the capacitance and read each corner
    foreach {corner scale} $::extracted_cap_scale {
        exec python3 $::env(FLOW_DIR)/../scripts/scale_spef.py --spef $out_dir/$design.spef --scale $scale \
            --out $out_dir/${design}_$corner.spef
        read_spef -corner $corner $out_dir/${design}_$corner.spef
    }
}

# Read each corner's scaled parasitics again, as the last extraction wrote them
proc reread_corner_spefs {out_dir design} {
    foreach {corner scale} $::extracted_cap_scale {
        read_spef -corner $corner $out_dir/${design}_$corner.spef
    }
}
