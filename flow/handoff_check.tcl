source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir eco_common.tcl]

set mode         $::env(HANDOFF_MODE)
set corner       $::env(HANDOFF_CORNER)
set stepping_dir [file normalize $::env(HANDOFF_DIR)]
set views        [file join $stepping_dir $level]
set reports      [file normalize $::env(HANDOFF_REPORTS)]
set corners      {slow typical fast}
file mkdir $reports

proc contents {file} {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  return $text
}

# VIEWS OF THE LEVEL
if {![regexp -line "^MACRO $level\$" [contents [file join $views $level.lef]]]} {
  fail "$level.lef holds no macro $level"
}
foreach each $corners {
  if {![regexp "cell \\(\"?$level\"?\\)" [contents [file join $views ${level}_$each.lib]]]} {
    fail "${level}_$each.lib holds no cell $level"
  }
}
contents [file join $views $level.gds]

# The SDC must stand alone, so it may source nothing and call none of the
# procedures that find the mean arrival.
set sdc [file join $views ${level}_${mode}_$corner.sdc]
set text [contents $sdc]
foreach word {source at_mean_arrival mean_clock_arrival clock_tree_built} {
  if {[regexp -line "^\[^#\]*\\m$word\\M" $text]} {
    fail "$sdc still uses $word"
  }
}

# TIMING FROM THE HAND-OFF ALONE
# One mode at one corner, as sign-off times them, in the timer that sign-off
# runs: the kit's views, the level's netlist, parasitics and SDC, and the
# partitions' abstracts and timing views from the same hand-off.
proc partition_view {master file} {
  file join $::stepping_dir $master $file
}
suppress_msg 1212
read_signoff_libraries $corner [file join $reports liberty]
read_physical
read_verilog [file join $views $level.v]
link_design $level
set bare {}
foreach cell [get_cells *] {
  if {[get_lib_cells -quiet -of_objects $cell] eq ""} {
    set master [get_property $cell ref_name]
    if {![string match TAPCELL_* $master] && ![string match FILLER* $master] && ![string match DECAP* $master]} {
      lappend bare $master
    }
  }
}
if {[llength $bare] > 0} {
  fail "[llength $bare] cells have no timing view, such as [lrange [lsort -unique $bare] 0 4]"
}
set spef [file join $views ${level}_$corner.spef]
read_spef $spef
check_annotation

set log [file join $reports check_${mode}_${corner}_sdc.log]
log_begin $log
read_sdc $sdc
log_end
if {![file exists $log]} {
  fail "the SDC read left no log"
}
set stream [open $log]
set unmatched [regexp -all -line -inline {^.*(?:not found|does nothing|matches nothing|[Ee]rror).*$} [read $stream]]
close $stream
if {[llength $unmatched] > 0} {
  fail "the SDC does not read cleanly:\n[join $unmatched \n]"
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# SLACK AGAINST THE WRITING SESSION
# Both sessions must agree to 0.05 ps.
proc worst_slack {side args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set expected [file join $reports slack_${mode}_$corner.txt]
set found [dict create]
foreach line [split [string trim [contents $expected]] \n] {
  if {![regexp {^(setup|hold) (-?[0-9.]+)$} $line -> kind written]} {
    fail "unparsed line in $expected: $line"
  }
  set read [sta::time_sta_ui [sta::worst_slack_cmd [dict get {setup max hold min} $kind]]]
  if {$read eq "" || abs($read - $written) > 0.05} {
    fail "$kind slack is $read ps from the hand-off and $written ps where the SDC was written"
  }
  dict set found $kind $read
}
if {[dict size $found] != 2} {
  fail "$expected gives [dict size $found] slack figures, not 2"
}

set out [open [file join $reports readback_${mode}_$corner.txt] w]
puts $out [format "setup %.3f" [dict get $found setup]]
puts $out [format "hold %.3f" [dict get $found hold]]
close $out

# CLOCK ARRIVALS
# Each register's arrival is the midpoint of its early and late arrival, as
# the port budgets take it. Partitions, macros and clock gates are no sinks.
proc arrival {pin clock} {
  with_output_to_variable report [list report_arrival -digits 4 $pin]
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $report -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc spread {values mean} {
  if {[llength $values] == 0} {
    return [list 0 0.0 0.0]
  }
  list [llength $values] [expr {[tcl::mathfunc::min {*}$values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}]
}

set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni {scan_en test_mode} && ![is_clock_port $name]} {
    lappend data_inputs $port
  }
}
set port_cells [dict create]
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {[get_cells -quiet -of_objects $pin] ne ""} {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# The top's early and late port registers are shown apart.
set group_of [dict create]
foreach label {early late} {
  if {[info exists ${label}_port_registers]} {
    foreach cell [get_cells [set ${label}_port_registers]] {
      dict set group_of [get_full_name $cell] $label
    }
  }
}

set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
set references [lmap item $references {regsub {^-reference_pin \[get_pins \{(.*)\}\]$} $item {\1}}]

set out [open [file join $reports clocks_${mode}_$corner.rpt] w]
puts $out [format "%-6s %-8s %8s %24s %24s  %s" clock corner mean "registers from mean" "port registers" "groups and reference"]
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in [concat $partition_masters $macro_masters]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend sinks [get_full_name $cell] $pin
    }
  }
  set all {}
  set at_ports {}
  set in_group [dict create]
  foreach {cell pin} $sinks {
    set time [arrival $pin $name]
    if {$time eq ""} {
      continue
    }
    lappend all $time
    if {[dict exists $port_cells $cell]} {
      lappend at_ports $time
    }
    if {[dict exists $group_of $cell]} {
      dict lappend in_group [dict get $group_of $cell] $time
    }
  }
  if {[llength $all] == 0} {
    fail "no register of $name has a rising arrival at $corner"
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]
  set line [format "%-6s %-8s %8.1f %5d %+8.1f to %+6.1f %5d %+8.1f to %+6.1f" $name $corner $mean \
    {*}[spread $all $mean] {*}[spread $at_ports $mean]]
  dict for {label times} $in_group {
    append line [format "  %s %d %+.1f to %+.1f" $label {*}[spread $times $mean]]
  }
  foreach pin $references {
    set time [arrival [get_pins $pin] $name]
    if {$time ne ""} {
      append line [format "  reference %+.1f" [expr {$time - $mean}]]
    }
  }
  puts $out $line
}
foreach pin $references {
  puts $out "reference pin $pin"
}
close $out

# PORT TIMING
# Worst setup and hold slack of each port group at this corner, with the
# SDC's budgets outside the block. Bits and instance numbers are folded, so
# re0_data[5] counts under re#_data.
set port_groups [dict create]
foreach port [concat $data_inputs [all_outputs]] {
  set name [get_full_name $port]
  set key [regsub -all {[0-9]} [regsub {\[[0-9]+\]$} $name {}] #]
  dict lappend port_groups [list $key [get_property $port direction]] $port
}

set out [open [file join $reports ports_${mode}_$corner.rpt] w]
puts $out [format "%-22s %-6s %6s %14s %14s" group dir ports "setup ($corner)" "hold ($corner)"]
foreach key [lsort [dict keys $port_groups]] {
  lassign $key group direction
  set ports [dict get $port_groups $key]
  set to [expr {$direction eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach side {max min} {
    set slack [worst_slack $side $to $ports]
    lappend slacks [expr {$slack eq "" ? "untimed" : [format %.1f $slack]}]
  }
  puts $out [format "%-22s %-6s %6d %14s %14s" $group $direction [llength $ports] {*}$slacks]
}
close $out
puts "PASS: $level $mode at $corner reads back from the hand-off alone"
