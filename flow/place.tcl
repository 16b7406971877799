source [file join [file dirname [info script]] common.tcl]

load_checkpoint 3_scan_swap 4_global_place
set_cell_rules

# PASS-THROUGH FLOPS
# Flop i is placed in channel row (i mod rows), in the column of pin i, and
# pushed east past taps and its neighbours. The flops are then fixed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach {prefix side} $pass_stages {
  set flops {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first "$prefix\[" $name] == 0} {
      scan [string range $name [string length $prefix] end] {[%d]} bit
      lappend flops [list $bit $inst]
    }
  }
  if {[llength $flops] == 0} {
    fail "no flops named $prefix"
  }
  foreach flop [lsort -integer -index 0 $flops] {
    lassign $flop bit inst
    set rank [expr {$bit % $pass_rows}]
    if {$side eq "north"} {
      set y [expr {[$core yMax] - ($rank + 1) * $row_step}]
    } else {
      set y [expr {[$core yMin] + $rank * $row_step}]
    }
    set x [expr {round([pass_pin_x [expr {$bit - $rank}]] * $dbu)}]
    set row ""
    foreach candidate [$block getRows] {
      set box [$candidate getBBox]
      if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
        set row $candidate
      }
    }
    if {$row eq ""} {
      fail "no row under pin $bit of $prefix"
    }
    set origin [[$row getBBox] xMin]
    set x [expr {$origin + (($x - $origin) / $site_step) * $site_step}]
    set width [[$inst getMaster] getWidth]
    if {[dict exists $taken $y]} {
      foreach span [lsort -integer -index 0 [dict get $taken $y]] {
        lassign $span left right
        if {$x < $right && $left < $x + $width} {
          set x $right
        }
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    dict lappend taken $y [list $x [expr {$x + $width}]]
  }
  puts "placed [llength $flops] $prefix flops in the $side channel"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
global_connect

check_macros
check_supplies
estimate_parasitics -placement
report_stage 4_global_place
save_checkpoint 4_global_place
