set views   $::env(FLAT_VIEWS)
set corner  $::env(FLAT_CORNER)
set mode    $::env(FLAT_MODE)
set reports [file normalize $::env(FLAT_REPORTS)]
set root    [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(PLATFORM_DIR)
set levels  {order_slice xbar quad_xbar}
# A stepping's sign-off runs are named LEVEL with a suffix (_s2), and its
# constraints end with lines of its own.
set suffix  [expr {[info exists ::env(FLAT_SUFFIX)] ? $::env(FLAT_SUFFIX) : ""}]
set extra_sdc [expr {[info exists ::env(FLAT_EXTRA_SDC)] ? $::env(FLAT_EXTRA_SDC) : ""}]

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

suppress_msg 1212

# VIEWS
foreach level $levels {
  set netlist($level) [file join $views $level$suffix layout final.v]
  set spef($level) [file join $views $level$suffix parasitics $corner.spef]
  foreach file [list $netlist($level) $spef($level)] {
    if {![file exists $file]} {
      fail "$file does not exist"
    }
  }
}
file mkdir $reports

# LIBRARIES
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1,
# so shift mode would leave every gated register untimed. The clock gates are
# read from a copy of the sequential Liberty without the condition on their
# falling-only arc.
set liberty_copies [file join $reports liberty]
file mkdir $liberty_copies
foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach vt {R L SL} {
    set lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib*]
    if {$group eq "SEQ"} {
      set stream [open $lib]
      set text [read $stream]
      close $stream
      set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if {$count == 0} {
        fail "$lib has no clock gate arc to mend"
      }
      set lib [file join $liberty_copies [file tail $lib]]
      set stream [open $lib w]
      puts -nonewline $stream $text
      close $stream
    }
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# NETLISTS
foreach level $levels {
  read_verilog $netlist($level)
}
link_design quad_xbar

# PARASITICS
# Each partition's parasitics go under every instance of it.
proc read_parasitics {file args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}
read_parasitics $spef(quad_xbar)
set partitions 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in {order_slice xbar}} {
    read_parasitics $spef($master) -path [get_full_name $cell]
    incr partitions
  }
}
if {$partitions != 5} {
  fail "the top holds $partitions partition instances, not 5"
}
# Only a driver with loads needs parasitics, so unread inputs such as
# apb_paddr[1:0] are left out of the count.
report_parasitic_annotation -report_unannotated > [file join $reports annotation.rpt]
set stream [open [file join $reports annotation.rpt]]
set lines [split [string trim [read $stream]] \n]
close $stream
set listed {}
set expected 0
foreach line $lines {
  if {[regexp {^Found (\d+) (?:partially )?unannotated drivers\.$} $line -> count]} {
    if {$expected != 0} {
      fail "the annotation report lists fewer drivers than it counts"
    }
    set expected $count
  } elseif {$expected > 0 && [regexp {^ (\S+)$} $line -> name]} {
    lappend listed $name
    incr expected -1
  } else {
    fail "unparsed line in the annotation report: $line"
  }
}
if {$expected != 0} {
  fail "the annotation report lists fewer drivers than it counts"
}
set unannotated {}
foreach name $listed {
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "unannotated driver $name is not in the design"
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated $name
  }
}

# CONSTRAINTS
# The slices' macros have one typical view, which their own constraints derate
# by 10%; the top's constraints hold no macro of their own.
# FLAT_SDC can name other constraints, such as a hand-off SDC, whose port
# budgets count from the reference pins that it names rather than from the
# mean of all the registers of the flat design.
set ::clock_tree_built 1
set sdc_files [lmap sdc [list constraints/quad_xbar_$mode.sdc constraints/quad_xbar.sdc {*}$extra_sdc] {
  file join $root $sdc
}]
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  set sdc_files [lmap sdc $::env(FLAT_SDC) {file normalize $sdc}]
}
foreach sdc $sdc_files {
  if {![file exists $sdc]} {
    fail "$sdc does not exist"
  }
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set queue_macros [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $queue_macros
set_timing_derate -late 1.10 -cell_delay $queue_macros

# SLACK
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
  > [file join $reports setup.rpt]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > [file join $reports hold.rpt]
report_tns -digits 1 >> [file join $reports setup.rpt]
set line [format "flat %s %s setup_wns %.1f ps hold_wns %.1f ps unannotated %d" \
  $mode $corner $setup $hold [llength $unannotated]]
puts $line
set stream [open [file join $reports result.txt] w]
puts $stream $line
close $stream
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] loaded drivers have no parasitics, such as [lrange $unannotated 0 4]"
}
if {$setup < 0 || $hold < 0} {
  fail "negative slack in $mode at $corner"
}
