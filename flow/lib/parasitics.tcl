# PARASITICS BY CORNER
# The kit's extraction rules are nominal only. The signoff command takes their capacitance times
# 1.12 at the slow corner and 0.88 at the fast one, so the flow writes one SPEF for each and times
# each corner on its own. Timed on the nominal figure, the partition's repair saw u_hist/hit_q[1]
# to queue_count_q[42] 0.40 ns better than sign-off's extraction did (run P04).
set corner_capacitance {slow 1.12 fast 0.88 typ 1.0}

# Extracts the routed database and writes NAME_slow.spef, NAME_fast.spef and NAME_typ.spef.
# Extraction drops the router's patches, so the database is written before this.
proc write_corner_parasitics {name} {
    global out_dir platform corner_capacitance
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    # adjust_rc scales the extracted figures, not the last adjusted ones.
    dict for {corner factor} $corner_capacitance {
        adjust_rc -cc_factor $factor -gndc_factor $factor
        write_spef $out_dir/${name}_$corner.spef
    }
}

# Reads the SPEF of each corner that read_kit_liberty loads into that corner.
proc read_corner_parasitics {name} {
    global out_dir
    foreach corner {slow fast} {
        read_spef -corner $corner $out_dir/${name}_$corner.spef
    }
}
