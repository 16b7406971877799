source [file join [file dirname [info script]] common.tcl]

read_libraries {slow fast}
read_db [file join $build_dir 9_post_route.odb]

# FINAL DATABASE
# The database, DEF and netlist are written first, since the extraction reads
# the DEF.
write_db  [file join $build_dir final.odb]
write_def [file join $build_dir final.def]
write_verilog [file join $build_dir final.v]

# EXTRACTED TIMING
# The DEF is extracted as sign-off extracts it, and the views and the
# hand-off read the same file. The SDC is read once the wires are extracted,
# so that the port budgets count from the mean clock arrival of the routed
# tree.
set ::clock_tree_built 1
extract_def [file join $build_dir final.def] [file join $build_dir final.spef] \
  [file join $build_dir final_extract.log]
read_spef [file join $build_dir final.spef]
read_constraints 10_finish
set_propagated_clock [all_clocks]
report_corners 10_finish
