source [file join [file dirname [info script]] common.tcl]

set mode         $::env(HANDOFF_MODE)
set stepping_dir [file normalize $::env(HANDOFF_DIR)]
set views        [file join $stepping_dir $level]
set reports      [file normalize $::env(HANDOFF_REPORTS)]
set corners      {slow typical fast}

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
foreach corner $corners {
  if {![regexp "cell \\(\"?$level\"?\\)" [contents [file join $views ${level}_$corner.lib]]]} {
    fail "${level}_$corner.lib holds no cell $level"
  }
}
contents [file join $views $level.gds]

# The SDC must stand alone, so it may source nothing and call none of the
# procedures that find the mean arrival.
set sdc [file join $views ${level}_$mode.sdc]
set text [contents $sdc]
foreach word {source at_mean_arrival mean_clock_arrival clock_tree_built} {
  if {[regexp -line "^\[^#\]*\\m$word\\M" $text]} {
    fail "$sdc still uses $word"
  }
}

# TIMING FROM THE HAND-OFF ALONE
# The design is linked from Liberty alone, as a timer at the chip would read
# it. The partitions' views come from the same hand-off. Taps and fill have no
# timing view and stay empty boxes, but no other cell may.
proc partition_view {master file} {
  file join $::stepping_dir $master $file
}
read_libraries $corners
read_verilog [file join $views $level.v]
link_design $level
set boxes [dict create]
foreach cell [get_cells *] {
  if {[get_lib_cells -quiet -of_objects $cell] eq ""} {
    dict incr boxes [get_property $cell ref_name]
  }
}
dict for {master count} $boxes {
  if {![string match TAPCELL_* $master] && ![string match FILLER* $master] && ![string match DECAP* $master]} {
    fail "$count cells of $master have no timing view"
  }
}
foreach corner $corners {
  read_spef -corner $corner [file join $views ${level}_$corner.spef]
}

# A driver without loads needs no parasitics, so unread inputs and spare
# buffers are let pass.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split [string trim $annotation] \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line] || [string trim $line] eq ""} {
    continue
  }
  if {![regexp {^\s*(\S+)$} $line -> name]} {
    fail "unparsed line in the annotation report: $line"
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  fail "[llength $bare] loaded drivers have no parasitics, such as [lrange $bare 0 4]"
}

# The timer reports the first corner's annotation alone, so every other
# corner's file must annotate the same nets.
proc spef_nets {file} {
  set names {}
  set map [dict create]
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*D_NET (\S+)} $line -> net]} {
      if {[dict exists $map $net]} {
        set net [dict get $map $net]
      }
      lappend names $net
    } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
      dict set map $index $name
    }
  }
  close $stream
  lsort $names
}

set first [lindex $corners 0]
set nets [spef_nets [file join $views ${level}_$first.spef]]
foreach corner [lrange $corners 1 end] {
  if {[spef_nets [file join $views ${level}_$corner.spef]] ne $nets} {
    fail "${level}_$corner.spef does not annotate the nets of ${level}_$first.spef"
  }
}

set log [file join $reports check_${mode}_sdc.log]
log_begin $log
read_sdc $sdc
log_end
set unmatched [regexp -all -line -inline {^.*(?:not found|does nothing|matches nothing|[Ee]rror).*$} [contents $log]]
if {[llength $unmatched] > 0} {
  fail "the SDC does not read cleanly:\n[join $unmatched \n]"
}

# SLACK AGAINST THE WRITING SESSION
# Both sessions must agree to 0.05 ps at the fast corner.
proc worst_slack {side corner args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set expected [file join $reports slack_$mode.txt]
set checked 0
foreach line [split [string trim [contents $expected]] \n] {
  if {![regexp {^(setup|hold) (\S+) (-?[0-9.]+)$} $line -> kind corner written]} {
    fail "unparsed line in $expected: $line"
  }
  set read [worst_slack [dict get {setup max hold min} $kind] $corner]
  if {$read eq "" || abs($read - $written) > 0.05} {
    fail "$kind slack at $corner is $read ps from the hand-off and $written ps where the SDC was written"
  }
  incr checked
}
if {$checked != 2} {
  fail "$expected gives $checked slack figures, not 2"
}

set out [open [file join $reports slack_${mode}_corners.txt] w]
foreach corner $corners {
  puts $out [format "%-8s setup %8.2f  hold %8.2f" $corner [worst_slack max $corner] [worst_slack min $corner]]
}
close $out

# CLOCK ARRIVALS
# Each register's arrival is the midpoint of its early and late arrival, as
# the port budgets take it. Partitions, macros and clock gates are no sinks.
proc arrival {pin clock corner} {
  with_output_to_variable report [list report_arrival -scene $corner -digits 4 $pin]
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

set out [open [file join $reports clocks_$mode.rpt] w]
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
  foreach corner $corners {
    set all {}
    set at_ports {}
    set in_group [dict create]
    foreach {cell pin} $sinks {
      set time [arrival $pin $name $corner]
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
      set time [arrival [get_pins $pin] $name $corner]
      if {$time ne ""} {
        append line [format "  reference %+.1f" [expr {$time - $mean}]]
      }
    }
    puts $out $line
  }
}
foreach pin $references {
  puts $out "reference pin $pin"
}
close $out

# PORT TIMING
# Worst setup slack at the slow corner and hold slack at the fast corner of
# each port group, with the SDC's budgets outside the block. Bits and
# instance numbers are folded, so re0_data[5] counts under re#_data.
set port_groups [dict create]
foreach port [concat $data_inputs [all_outputs]] {
  set name [get_full_name $port]
  set key [regsub -all {[0-9]} [regsub {\[[0-9]+\]$} $name {}] #]
  dict lappend port_groups [list $key [get_property $port direction]] $port
}

set out [open [file join $reports ports_$mode.rpt] w]
puts $out [format "%-22s %-6s %6s %14s %14s" group dir ports "setup (slow)" "hold (fast)"]
foreach key [lsort [dict keys $port_groups]] {
  lassign $key group direction
  set ports [dict get $port_groups $key]
  set to [expr {$direction eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach {side corner} {max slow min fast} {
    set slack [worst_slack $side $corner $to $ports]
    lappend slacks [expr {$slack eq "" ? "untimed" : [format %.1f $slack]}]
  }
  puts $out [format "%-22s %-6s %6d %14s %14s" $group $direction [llength $ports] {*}$slacks]
}
close $out
puts "PASS: $level $mode reads back from the hand-off alone"
