source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir eco_common.tcl]

# One mode at one corner a session, as sign-off times them. The port budgets
# count from the register nearest the mean arrival at every loaded corner, so
# a second corner would move the reference pin and with it every port's slack.
# The session runs in OpenROAD on the DEF, as sign-off does: the place-and-route
# tool's timer takes the early arrival at an output's reference pin for setup,
# where sign-off takes the late one (38 ps apart at a port of the top).
set corner  $::env(ECO_CORNER)
set mode    $::env(ECO_MODE)
set report  $::env(ECO_REPORT)
set scratch [file dirname $report]
file mkdir $scratch
file delete $report

suppress_msg 1212
read_signoff_libraries $corner [file join $scratch liberty]
read_physical
read_def $::env(ECO_DEF)

set spef $::env(ECO_SPEF)
read_spef $spef

# CONSTRAINTS
# The SPEF is read again behind the constraints, as sign-off does, because the
# arrivals that the port budgets ask for fix each net's reduced model.
set ::clock_tree_built 1
set core_period {}
foreach sdc [eco_mode_sdc $mode] {
  read_sdc $sdc
}
if {$eco_hold_uncertainty ne ""} {
  set_clock_uncertainty -hold $eco_hold_uncertainty [all_clocks]
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

set items [open $report.new w]

# HOLD
# Every end below the aim plus a window is listed, so that the repair session
# can see which ends its own edits push below the aim.
set hold_limit [expr {$eco_hold_margin + $eco_hold_window}]
set hold_count 0
set hold_worst {}
foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
               -slack_max $hold_limit] {
  set slack [get_property $end slack]
  puts $items [list hold [format %.3f $slack] [get_full_name [get_property $end endpoint]]]
  if {$slack < 0} {
    incr hold_count
  }
  if {$hold_worst eq "" || $slack < $hold_worst} {
    set hold_worst $slack
  }
}

# SETUP
set setup_count 0
set setup_worst {}
foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
               -slack_max $eco_setup_window] {
  set slack [get_property $end slack]
  puts $items [list setup [format %.3f $slack] [get_full_name [get_property $end endpoint]]]
  if {$slack < $eco_setup_margin} {
    incr setup_count
  }
  if {$setup_worst eq "" || $slack < $setup_worst} {
    set setup_worst $slack
  }
}

# DATA TRANSITIONS
# The limit check itself lists the pins, so that a pin counts as data or as
# clock network just as it does in sign-off. The limit is set on the design at
# the aim, as the stepping's constraints set it, so that nets on no clocked
# path are listed too. Pins of the clock network are listed apart, since the
# tree is frozen. A net is listed once, at its slowest pin.
proc slew_listing {} {
  with_output_to_variable listing {
    report_check_types -max_slew -violators -max_count 100000000 -no_line_splits -digits 3
  }
  set found {}
  foreach line [split $listing \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|Pin\s+Limit|-+)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> name limit slew slack]} {
      fail "unparsed line of the slew check: $line"
    }
    lappend found $name $slew
  }
  return $found
}

set slew_limit [expr {$eco_slew_limit - $eco_slew_margin}]
set slow_nets [dict create]
set clock_pins [dict create]
set unclocked_worst {}
if {$corner eq "slow"} {
  # Pins on no clocked path: every pin is listed under a vanishing design
  # limit, and those that a vanishing limit on the clocks' data paths lists
  # again are on a clocked path. The timer takes the tightest limit at a pin,
  # so the data-path limit is lifted again before the listing at the aim.
  set_max_transition 1e6 [current_design]
  set_max_transition 0.001 -data_path [all_clocks]
  set clocked [dict create]
  foreach {name slew} [slew_listing] {
    dict set clocked $name 1
  }
  set_max_transition 0.001 [current_design]
  set unclocked_pins 0
  foreach {name slew} [slew_listing] {
    if {[dict exists $clocked $name]} {
      continue
    }
    incr unclocked_pins
    if {$unclocked_worst eq "" || $slew > [lindex $unclocked_worst 0]} {
      set unclocked_worst [list $slew $name]
    }
  }
  if {$unclocked_worst eq ""} {
    fail "the slew check found no pin on an unclocked path"
  }

  set_max_transition 1e6 -data_path [all_clocks]
  set_max_transition $slew_limit [current_design]
  foreach {name slew} [slew_listing] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set port [get_ports -quiet $name]
      if {$port eq ""} {
        fail "the slew check lists $name, which is neither pin nor port"
      }
      set pin [sta::get_port_pin $port]
      set net_name $name
    } else {
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL}} {
        continue
      }
      set net_name [get_full_name $net]
    }
    if {[sta::is_clock $pin]} {
      if {$slew > $eco_slew_limit} {
        dict set clock_pins $name $slew
      }
      continue
    }
    if {![dict exists $slow_nets $net_name] || $slew > [lindex [dict get $slow_nets $net_name] 0]} {
      dict set slow_nets $net_name [list $slew $name]
    }
  }
}
set slow_count 0
dict for {net item} $slow_nets {
  lassign $item slew pin
  puts $items [list slew [format %.3f $slew] $net $pin]
  if {$slew > $eco_slew_limit} {
    incr slow_count
  }
}
dict for {pin slew} $clock_pins {
  puts $items [list clock_slew [format %.3f $slew] $pin]
}

proc worst {slack} {
  expr {$slack eq "" ? "none" : [format %.3f $slack]}
}
if {$unclocked_worst ne ""} {
  puts $items [list unclocked_slew [format %.3f [lindex $unclocked_worst 0]] [lindex $unclocked_worst 1] $unclocked_pins]
}
puts $items [list summary $mode $corner hold_ends $hold_count worst_hold [worst $hold_worst] \
  setup_ends $setup_count worst_setup [worst $setup_worst] slow_nets $slow_count \
  slow_clock_pins [dict size $clock_pins]]
puts $items end
close $items
file rename -force $report.new $report
puts "eco timing $mode $corner: $slow_count slow nets, [dict size $clock_pins] slow clock pins,\
  $hold_count hold ends, $setup_count setup ends"
if {$unclocked_worst ne ""} {
  puts "eco timing $mode $corner: worst transition on no clocked path [format %.1f [lindex $unclocked_worst 0]] ps\
    at [lindex $unclocked_worst 1], of $unclocked_pins pins"
}
