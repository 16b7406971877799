source [file join [file dirname [info script]] common.tcl]

load_clocked_checkpoint 8_global_route 9_detail_route -global_routing
set_cell_rules

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc [file join $build_dir 9_route_drc.rpt] -verbose 1

# POST-ROUTE REPAIR
# Timing is repaired once more on extracted wires, and the changed nets are
# routed again. Hold is only mended here, since the margin bought before
# routing already cost most of the hold buffers. Slew is mended by sizing up
# the drivers alone, two steps a round: a buffer that repair would add
# between the link pins' strip and a macro channel lands on either side of a
# macro, and its wire then runs the long way round the row. A register or
# gate that breaks the limit gets a strong buffer beside it instead.
proc slew_drivers {} {
  with_output_to_variable report {report_check_types -max_slew -violators}
  set drivers {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      continue
    }
    set object [get_pins -quiet $pin]
    if {[llength $object] == 0} {
      set object [get_ports $pin]
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $object] -filter "direction == output"] {
      lappend drivers [get_full_name $driver]
    }
  }
  lsort -unique $drivers
}

# A level that repairs hold at one corner leaves its last hold ends to the
# post-route repair, which times each corner alone.
proc limits_met {} {
  set checks {-max_slew -max_delay -min_delay}
  if {[info exists ::hold_corner]} {
    set checks {-max_slew -max_delay}
  }
  with_output_to_variable report {report_check_types {*}$checks -violators}
  expr {![regexp {VIOLATED} $report]}
}

# The rounds aim below the slew limit, since sign-off extracts the wires
# afresh and reads a few picoseconds more on the longest of them.
set_max_transition $post_route_slew [current_design]
if {![info exists post_route_hold_margin]} {
  set post_route_hold_margin 0
}
for {set round 1} {$round <= $post_route_rounds} {incr round} {
  extract_for_timing 9_detail_route
  # The port budgets' reference register is chosen when the SDC is read, so
  # it is read again on the extracted wires, as sign-off reads it.
  read_constraints 9_detail_route
  set_propagated_clock [all_clocks]
  if {[limits_met]} {
    break
  }
  puts "post-route repair, round $round"
  free_test_pins
  global_route -start_incremental
  set sized 0
  set buffered 0
  foreach driver [slew_drivers] {
    set name [get_full_name [get_property [get_pins $driver] instance]]
    set master [get_property [lindex [get_lib_cells -of_objects [get_cells $name]] 0] name]
    if {[regexp {^(BUF|INV)(x\w+)_(ASAP7_75t_\w+)$} $master -> family drive suffix]} {
      set ladder [dict get $drive_ladders $family]
      set next [lindex $ladder [expr {min([lsearch -exact $ladder $drive] + 2, [llength $ladder] - 1)}]]
      # The macro clock branch is dont_touch, which replace_cell refuses.
      if {$next ne $drive && ![catch {replace_cell [get_cells $name] ${family}${next}_$suffix}]} {
        incr sized
      } elseif {$next eq $drive} {
        # At the top of its ladder the driver is no help against the wire, so
        # a buffer goes to the middle of the net's route guides, which follow
        # a detour round a macro. Legalization moves it off the macro.
        set net [get_nets -of_objects [get_pins $driver]]
        set guides [[[ord::get_db_block] findNet [get_full_name $net]] getGuides]
        if {[llength $guides] > 0} {
          set box [[lindex $guides 0] getBox]
          lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
          foreach guide $guides {
            set box [$guide getBox]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
          }
          set dbu [[ord::get_db_block] getDbUnitsPerMicron]
          set middle [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
          if {![catch {insert_buffer -buffer_cell $slew_buffer -net $net -location $middle \
                         -buffer_name slew_buffer -net_name slew_buffer}]} {
            incr buffered
          }
        }
      }
    } elseif {![catch {insert_buffer -buffer_cell $slew_buffer -net [get_nets -of_objects [get_pins $driver]] \
                 -buffer_name slew_buffer -net_name slew_buffer}]} {
      incr buffered
    }
  }
  puts "drivers sized up for slew: $sized, buffered: $buffered"
  repair_timing -setup -setup_margin $setup_margin -skip_buffering
  if {![info exists hold_corner]} {
    repair_hold -hold_margin $post_route_hold_margin
  }
  buffer_bare_inputs
  detailed_placement
  global_route -end_incremental
  hold_test_pins
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [file join $build_dir 9_route_drc.rpt] -verbose 1
}

# ANTENNAS
# The kit's LEF gives no antenna rules, so this is a check of the LEF alone.
set antennas [check_antennas -report_file [file join $build_dir 9_antenna.rpt]]
if {$antennas > 0} {
  fail "$antennas antenna violations after routing"
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

check_supplies
save_checkpoint 9_detail_route
