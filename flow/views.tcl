source [file join [file dirname [info script]] common.tcl]

# One corner a session: with several loaded, every timing view would take the
# slow corner's clock-to-output. The wires are those of the finished layout's
# extraction, which sign-off runs alike on the DEF.
set corner $::env(VIEW_CORNER)
set view_dir [file join $build_dir views]
file mkdir $view_dir
read_libraries $corner
read_db [file join $build_dir final.odb]
read_spef [file join $build_dir final.spef]

check_annotation

# CONSTRAINTS WITHOUT DRIVERS
# A driving cell on the clock port would be counted into every arc of the
# timing model, so the view is timed from a copy without set_driving_cell.
set copy [file join $view_dir ${level}_${corner}_views.sdc]
set out [open $copy w]
foreach sdc $::env(SDC_FILES) {
  set in [open $sdc]
  foreach line [split [read $in] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      puts $out $line
    }
  }
  close $in
}
close $out
set ::clock_tree_built 1
read_sdc $copy
set_propagated_clock [all_clocks]

# VIEWS
# M1 to the level's top layer are closed over the whole block, so the level
# above routes over it only on higher layers.
write_timing_model -library_name ${level}_$corner [file join $view_dir ${level}_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $level.lef]
}
