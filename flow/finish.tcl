source [file join [file dirname [info script]] common.tcl]

read_libraries {slow fast}
read_db [file join $build_dir 9_post_route.odb]

# FINAL DATABASE
# Extraction drops the router's patches from the database, so the database,
# DEF and netlist are written first.
write_db  [file join $build_dir final.odb]
write_def [file join $build_dir final.def]
write_verilog [file join $build_dir final.v]

# EXTRACTED TIMING
# The SDC is read once the wires are extracted, so that the port budgets
# count from the mean clock arrival of the routed tree.
set ::clock_tree_built 1
source $platform/setRC.tcl
extract_for_timing final
read_constraints 10_finish
set_propagated_clock [all_clocks]
report_corners 10_finish
