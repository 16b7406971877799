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
# The clock network keeps the constraints' own limit. A net is listed once,
# at its slowest pin, with its driver.
set slew_limit [expr {$eco_slew_limit - $eco_slew_margin}]
set slow_nets [dict create]
if {$corner ne "slow"} {
  set pins {}
  set ports {}
} else {
  set pins [get_pins -hierarchical *]
  set ports [get_ports *]
}
foreach pin $pins {
  if {[sta::is_clock $pin]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_limit} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set name [get_full_name $net]
  if {![dict exists $slow_nets $name] || $slew > [lindex [dict get $slow_nets $name] 0]} {
    dict set slow_nets $name [list $slew [get_full_name $pin]]
  }
}
foreach port $ports {
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock $pin]} {
    continue
  }
  set slew [get_property $port slew_max]
  if {$slew eq "" || $slew <= $slew_limit} {
    continue
  }
  set name [get_full_name $port]
  if {![dict exists $slow_nets $name] || $slew > [lindex [dict get $slow_nets $name] 0]} {
    dict set slow_nets $name [list $slew $name]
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

proc worst {slack} {
  expr {$slack eq "" ? "none" : [format %.3f $slack]}
}
puts $items [list summary $mode $corner hold_ends $hold_count worst_hold [worst $hold_worst] \
  setup_ends $setup_count worst_setup [worst $setup_worst] slow_nets $slow_count]
puts $items end
close $items
file rename -force $report.new $report
puts "eco timing $mode $corner: $slow_count slow nets, $hold_count hold ends, $setup_count setup ends"
