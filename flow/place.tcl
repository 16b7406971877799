source [file join [file dirname [info script]] common.tcl]

load_checkpoint 3_scan_swap 4_global_place
set_cell_rules

# FIXED CELLS IN CHANNELS
# A cell is put in the row at y, at the site nearest x, and pushed east past
# taps and cells already fixed there. It is then fixed and kept from repair.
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

proc place_fixed {inst x y} {
  global block site_step taken
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
      set row $candidate
    }
  }
  if {$row eq ""} {
    fail "no row at [expr {$x / 1000.0}] [expr {$y / 1000.0}] for [$inst getName]"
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
  if {$x + $width > [[$row getBBox] xMax]} {
    fail "no room left in the row at [expr {$y / 1000.0}] for [$inst getName]"
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  dict lappend taken $y [list $x [expr {$x + $width}]]
}

# REGISTERS BESIDE THEIR PINS
# The register that captures a port named in pin_registers, through at most
# two gates, is fixed 8 um inside the edge in the row of its pin. Its logic
# has time to spare, so the placer would leave it near that logic, and the
# long wire from the pin would then load the partition's neighbour at the top.
proc capture_register {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D"} {
      return $inst
    }
    set output [$inst findITerm Y]
    if {$depth > 1 && $output ne "NULL" && [$output getNet] ne "NULL"} {
      set register [capture_register [$output getNet] [expr {$depth - 1}]]
      if {$register ne ""} {
        return $register
      }
    }
  }
  return ""
}

if {[info exists pin_registers]} {
  set edge_gap [expr {round(8.0 * $dbu)}]
  set placed 0
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $pin_registers {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set register [capture_register [$bterm getNet] 3]
    if {$register eq ""} {
      fail "no register captures [$bterm getName]"
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {[$core yMin] + (([$pin yMin] - [$core yMin]) / $row_step) * $row_step}]
    if {[$pin xMin] >= [$core xMax]} {
      set x [expr {[$core xMax] - $edge_gap}]
    } else {
      set x [expr {[$core xMin] + $edge_gap}]
    }
    place_fixed $register $x $y
    incr placed
  }
  puts "registers placed beside their pins: $placed"
}

# PASS-THROUGH FLOPS
# Flop i is placed in channel row (i mod rows), in the column of pin i.
set pass_flops [dict create]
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
    place_fixed $inst [expr {round([pass_pin_x [expr {$bit - $rank}]] * $dbu)}] $y
    dict set pass_flops $side $bit $inst
  }
  puts "placed [llength $flops] $prefix flops in the $side channel"
}

# PASS-THROUGH REPEATERS
# Each bit runs from its stage 1 flop in the north channel to its stage 2 flop
# in the south channel, over the slice column. A repeater beside the stage 1
# flop and one in each channel between slices drive it, in the bit's own
# column, and the netlist's cell between the stages, sized up, stands in the
# middle channel, so that no wire spans more than one slice. Their nets are
# kept from repair, which would buffer them again over a slice and see the
# buffer pushed into some far channel.
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A fixed cell is kept from repair, and insert_buffer refuses to buffer its
# pins, so the stage 2 flop is freed while its repeater goes in.
proc repeat_before {iterm} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set buffer [insert_buffer -buffer_cell $::pass_repeater -load_pins [get_pins [pin_name $iterm]] \
    -buffer_name pass_repeater -net_name pass_repeater]
  $inst setDoNotTouch $kept
  return [[ord::get_db_block] findInst [get_full_name $buffer]]
}

if {[dict exists $pass_flops north]} {
  set halo [expr {round([macro_halo_of order_slice] * $dbu)}]
  set channel_rows {}
  for {set slice 1} {$slice < $slice_count} {incr slice} {
    set below [lindex [slice_origin $slice] 1]
    set above [lindex [slice_origin [expr {$slice - 1}]] 1]
    set low [expr {round(($below + [lindex $slice_die_size 1]) * $dbu) + $halo}]
    set high [expr {round($above * $dbu) - $halo}]
    set rows {}
    set y [expr {[$core yMin] + (($low - [$core yMin] + $row_step - 1) / $row_step) * $row_step}]
    for {} {$y + $row_step <= $high} {incr y $row_step} {
      lappend rows $y
    }
    lappend channel_rows $rows
  }
  lassign $channel_rows first_rows middle_rows last_rows
  set north_rows {}
  for {set rank $pass_rows} {$rank < 2 * $pass_rows} {incr rank} {
    lappend north_rows [expr {[$core yMax] - ($rank + 1) * $row_step}]
  }

  dict for {bit first} [dict get $pass_flops north] {
    set last [dict get $pass_flops south $bit]
    set x [expr {round([pass_pin_x $bit] * $dbu)}]
    set first_net [[$first findITerm QN] getNet]
    set middle [[driver_pin [[$last findITerm D] getNet]] getInst]
    if {$middle eq $first} {
      fail "stage 2 bit $bit is driven straight from stage 1"
    }
    foreach iterm [$middle getITerms] {
      if {[$iterm getNet] eq $first_net} {
        set channel_repeater [repeat_before $iterm]
        set north_repeater [repeat_before [$channel_repeater findITerm A]]
        place_fixed $channel_repeater $x [lindex $first_rows [expr {$bit % [llength $first_rows]}]]
        place_fixed $north_repeater $x [lindex $north_rows [expr {$bit % [llength $north_rows]}]]
      }
    }
    set south_repeater [repeat_before [$last findITerm D]]
    if {[string match INVx* [[$middle getMaster] getName]]} {
      replace_cell [get_cells [$middle getName]] $pass_inverter
    }
    place_fixed $middle $x [lindex $middle_rows [expr {$bit % [llength $middle_rows]}]]
    place_fixed $south_repeater $x [lindex $last_rows [expr {$bit % [llength $last_rows]}]]
    foreach inst [list $north_repeater $channel_repeater $middle $south_repeater] {
      [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
  }
  puts "pass-through repeaters placed for [dict size [dict get $pass_flops north]] bits"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
global_connect

check_macros
check_supplies
estimate_parasitics -placement
report_stage 4_global_place
save_checkpoint 4_global_place
