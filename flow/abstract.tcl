source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db [file join $build_dir 6_detail_place.odb]

# CONSTRAINTS WITHOUT DRIVERS
# A driving cell on the clock port would be counted into every arc of the
# timing model, so the view is written from a copy without set_driving_cell.
set copy [file join $build_dir ${level}_abstract.sdc]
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
read_sdc $copy
source $platform/setRC.tcl
estimate_parasitics -placement

# VIEWS
# M1 to M5 are closed over the whole partition, so the top routes over it on
# M6 and M7 only.
write_abstract_lef -bloat_occupied_layers [file join $build_dir $level.lef]
write_timing_model -library_name ${level}_slow [file join $build_dir $level.lib]
