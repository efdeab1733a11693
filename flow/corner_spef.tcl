# PSFP extracted parasitics by corner

# Extract the routed wires and read them at each corner
# Sign-off takes the extraction rules' capacitance times a factor for each corner, so the flow's timing does the same.
proc read_corner_spefs {out_dir design} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $out_dir/$design.spef
    foreach {corner scale} $::extracted_cap_scale {
        exec python3 $::env(FLOW_DIR)/../scripts/scale_spef.py --spef $out_dir/$design.spef --scale $scale \
            --out $out_dir/${design}_$corner.spef
        read_spef -corner $corner $out_dir/${design}_$corner.spef
    }
}
