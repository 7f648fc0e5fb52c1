# ------------------------------------------------------------------
# extracted.tcl
# Extracted parasitics of a routed database at both corners
# ------------------------------------------------------------------

# The kit's extraction rules are nominal. Sign-off takes the slow corner's
# RC at 1.12 times their capacitance and the fast corner's at 0.88, so the
# flow writes one SPEF of each and reads each into its own corner.
set ::rc_scale {slow 1.12 typ 1.0 fast 0.88}

# extract_corners RULES PREFIX: writes PREFIX_slow.spef, _typ and _fast.
# Extraction alters the routed wires, so it comes after the database is
# saved, or in a session that saves nothing.
proc extract_corners {rules prefix} {
    extract_parasitics -ext_model_file $rules
    dict for {corner scale} $::rc_scale {
        adjust_rc -cc_factor $scale -gndc_factor $scale
        write_spef ${prefix}_$corner.spef
    }
}

# read_corners PREFIX: the slow and fast files into the flow's two corners
proc read_corners {prefix} {
    read_spef -corner slow ${prefix}_slow.spef
    read_spef -corner fast ${prefix}_fast.spef
}
