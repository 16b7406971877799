source [file join [file dirname [info script]] common.tcl]

read_db [file join $build_dir final.odb]

# The kit's per-cut via resistance, as the flow's own extraction sets it.
set_via_resistances

# EXTRACTION
# The kit has one set of extraction rules, so every corner's file carries the
# same parasitics.
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef $::env(HANDOFF_SPEF)
