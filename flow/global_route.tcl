source [file join [file dirname [info script]] common.tcl]

load_clocked_checkpoint 7_cts 8_global_route -placement
set_cell_rules

# MACRO PIN EDGES
# Each macro pin is a small square on the macro's edge, in line with a supply
# strip 24 nm away on M4. A via dropped onto such a pin from above overlaps
# the strip, so the layer above the pins is closed over the pin edge and the
# router comes in on M4 from the side.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(0.05 * $dbu)}]
foreach inst [$block getInsts] {
  if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set x0 {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  odb::dbObstruction_create $block [$tech findLayer $macro_pin_cover] \
    [expr {$x0 - $clearance}] $y0 [expr {$x1 + $clearance}] $y1
}

# GLOBAL ROUTE
# The router fails on overflow, so detailed routing never starts from a
# congested plan.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file [file join $build_dir 8_congestion.rpt] -verbose
estimate_parasitics -global_routing
report_corners 8_global_route_before_repair

# REPAIR
free_test_pins
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
if {![info exists hold_corner]} {
  repair_hold -hold_margin $hold_margin
}
buffer_bare_inputs
detailed_placement
global_route -end_incremental
hold_test_pins
global_connect

check_placement -verbose
check_macros
check_supplies
estimate_parasitics -global_routing
report_corners 8_global_route
save_checkpoint 8_global_route
