source [file join [file dirname [info script]] common.tcl]

# NETLIST OF A CHECKPOINT
# Physical-only cells (taps, fill) carry no logic and stay out of the netlist.
set stage $::env(NETLIST_STAGE)
read_libraries
read_db [file join $::build_dir $stage.odb]
file mkdir [file join $::build_dir netlist]
write_verilog [file join $::build_dir netlist $stage.v]
