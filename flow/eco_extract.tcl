source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir eco_common.tcl]

# SIGN-OFF EXTRACTION
# Sign-off extracts from the DEF in OpenROAD, whose extractor reads the
# router's wires up to 2 ps apart from the place-and-route tool's own on a
# hold path, so the ECO's timing sessions take their parasitics from here.
read_physical
read_def $::env(ECO_DEF)
set_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
