source [file join [file dirname [info script]] common.tcl]

# HOLD AT ONE CORNER
# The SDC's port budgets count from the register nearest the mean clock
# arrival at every corner loaded. With the slow and fast corners together that
# register sat 5.6 ps early of the fast corner's mean at the top, and every
# input read that much worse hold than sign-off, which times each corner in a
# session of its own. So a level that names a hold_corner has its hold
# repaired here, at that corner alone, after the stage's own repair.
if {![info exists hold_corner]} {
  exit 0
}
set stage $::env(HOLD_STAGE)
set ::clock_tree_built 1
read_libraries $hold_corner
read_db [file join $build_dir $stage.odb]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set routed [expr {$stage ne "7_cts"}]
estimate_parasitics [expr {$routed ? "-global_routing" : "-placement"}]
read_constraints ${stage}_hold
set_propagated_clock [all_clocks]
set_cell_rules

free_test_pins
if {$routed} {
  global_route -start_incremental
}
repair_hold -hold_margin $hold_margin
detailed_placement
if {$routed} {
  global_route -end_incremental
}
hold_test_pins
global_connect
check_placement -verbose

report_checks -path_delay min -format end -group_path_count 1 -digits 1
report_tns -min -digits 1
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_count
  }
}
puts "hold cells after repair at the $hold_corner corner: $hold_count"
save_checkpoint $stage
