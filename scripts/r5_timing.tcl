set level   $::env(R5_LEVEL)
set reports [file normalize $::env(R5_REPORTS)]
set root    [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# SECOND STEPPING
set hold_uncertainty 10
set data_transition 80

# COUNT
# The four runs of a level are judged together, each from its own list.
if {$::env(R5_STEP) eq "count"} {
  set hold [dict create]
  set setup [dict create]
  set slew [dict create]
  foreach run {func-SS func-FF shift-SS shift-FF} {
    set file [file join $reports $run items.txt]
    if {![file exists $file]} {
      fail "$file does not exist"
    }
    set stream [open $file]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    if {[lindex $lines end] ne "end"} {
      fail "$file stops short"
    }
    set mode [lindex [split $run -] 0]
    foreach line [lrange $lines 0 end-1] {
      switch -- [lindex $line 0] {
        instances {
          set count [lindex $line 1]
          if {[info exists instances] && $instances != $count} {
            fail "the runs count $instances and $count instances"
          }
          set instances $count
        }
        hold - setup {
          lassign $line kind slack endpoint
          set known [dict exists [set $kind] $endpoint]
          if {$known && $slack == [lindex [dict get [set $kind] $endpoint] 0]} {
            dict lappend $kind $endpoint $mode
          } elseif {!$known || $slack < [lindex [dict get [set $kind] $endpoint] 0]} {
            dict set $kind $endpoint [list $slack $mode]
          }
        }
        slew {
          lassign $line kind value net pin
          set known [dict exists $slew $net]
          if {$known && $value == [lindex [dict get $slew $net] 0]} {
            dict lappend slew $net $mode
          } elseif {!$known || $value > [lindex [dict get $slew $net] 0]} {
            dict set slew $net [list $value $pin $mode]
          }
        }
        default {
          fail "unparsed line in $file: $line"
        }
      }
    }
  }
  if {![info exists instances] || $instances == 0} {
    fail "no instances counted in $level"
  }

  # The lists also hold each run's nearest items, which pass.
  set failing_hold [dict filter $hold script {name item} {expr {[lindex $item 0] < 0}}]
  set failing_setup [dict filter $setup script {name item} {expr {[lindex $item 0] < 0}}]
  set slow_nets [dict filter $slew script {name item} {expr {[lindex $item 0] > $data_transition}}]
  set limit [expr {int(floor($instances * $::env(R5_LIMIT_PCT) / 100.0))}]
  set total [expr {[dict size $failing_hold] + [dict size $failing_setup] + [dict size $slow_nets]}]
  set line [format "r5 %s instances %d limit %d hold_endpoints %d setup_endpoints %d slew_nets %d total %d" \
    $level $instances $limit [dict size $failing_hold] [dict size $failing_setup] [dict size $slow_nets] $total]
  set verdict [expr {$total > $limit ? "FAIL" : "PASS"}]

  set stream [open [file join $reports report.txt] w]
  puts $stream "$line\n$verdict"
  puts $stream "\nWorst hold endpoints at FF with $hold_uncertainty ps of uncertainty (ps)"
  puts $stream [format "%8s  %-10s  %s" slack modes endpoint]
  foreach item [lrange [lsort -real -index 1 [lmap {name item} $hold {list $name {*}$item}]] 0 19] {
    lassign $item name slack
    puts $stream [format "%8.1f  %-10s  %s" $slack [join [lrange $item 2 end] ,] $name]
  }
  puts $stream "\nWorst data nets at SS against $data_transition ps (ps)"
  puts $stream [format "%8s  %-10s  %-40s  %s" slew modes net pin]
  foreach item [lrange [lsort -real -decreasing -index 1 [lmap {name item} $slew {list $name {*}$item}]] 0 19] {
    lassign $item name value pin
    puts $stream [format "%8.1f  %-10s  %-40s  %s" $value [join [lrange $item 3 end] ,] $name $pin]
  }
  close $stream
  puts "$line\n$verdict"
  exit [expr {$verdict ne "PASS"}]
}

set mode     $::env(R5_MODE)
set corner   $::env(R5_CORNER)
set views    $::env(R5_VIEWS)
set platform $::env(PLATFORM_DIR)
set output   [file join $reports $mode-$corner]

suppress_msg 1212

# INPUTS
# The top is timed over the partitions' own views at the same corner.
set netlist [file join $views $level layout final.v]
set spef [file join $views $level parasitics $corner.spef]
set partition_libs {}
if {$level eq "quad_xbar"} {
  set role [dict get {SS slow FF fast} $corner]
  foreach partition {order_slice xbar} {
    lappend partition_libs [file join $::env(R5_PARTITION_VIEWS) $partition views ${partition}_$role.lib]
  }
}
foreach file [list $netlist $spef {*}$partition_libs] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}
file mkdir $output
file delete [file join $output items.txt]

# LIBRARIES
# OpenSTA passes no rising edge through a clock gate whose ENA or SE is tied
# high, which would leave the gated registers of shift mode untimed. The gates
# are read from a copy of the sequential Liberty whose falling-only arc has lost
# its condition.
set liberty_copies [file join $output liberty]
file mkdir $liberty_copies
foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach vt {R L SL} {
    set lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib*]
    if {$group eq "SEQ"} {
      set stream [open $lib]
      set text [read $stream]
      close $stream
      if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text] == 0} {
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
foreach lib $partition_libs {
  read_liberty $lib
}

# NETLIST
read_verilog $netlist
link_design $level

# PARASITICS
# The reader takes the hierarchy divider from the session, so it is switched to
# the one that the SPEF declares for the time of the read.
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# A driver without loads needs no parasitics, so unread inputs and spare
# buffers are let pass.
report_parasitic_annotation -report_unannotated > [file join $output annotation.rpt]
set stream [open [file join $output annotation.rpt]]
set lines [split [string trim [read $stream]] \n]
close $stream
set unannotated {}
foreach line $lines {
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    fail "unparsed line in the annotation report: $line"
  }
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
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] loaded drivers have no parasitics, such as [lrange $unannotated 0 4]"
}

# CONSTRAINTS
set ::clock_tree_built 1
foreach sdc [list constraints/${level}_$mode.sdc constraints/$level.sdc] {
  read_sdc [file join $root $sdc]
}
set_propagated_clock [all_clocks]
set queue_macros [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $queue_macros   ;# one typical view serves every corner
set_timing_derate -late 1.10 -cell_delay $queue_macros

# SECOND STEPPING
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

set items [open [file join $output items.txt] w]

# INSTANCES
# Cells are counted as sign-off counts them. Macros and partitions stay out,
# and the netlist holds no fill, decap or tap cells.
set instances 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match *_ASAP7_75t_* $master] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr instances
  }
}
puts $items [list instances $instances]

# ENDPOINTS
# Hold is judged at FF and setup at SS, each endpoint once at its worst slack.
# The 20 nearest endpoints of each path group are listed too. A search frees
# the path ends of the one before it, so each list is read before the next
# search.
set side [dict get {FF min SS max} $corner]
set kind [dict get {min hold max setup} $side]
set worst [dict create]
foreach search {{-group_path_count 10000000 -slack_max 0} {-group_path_count 20}} {
  foreach end [find_timing_paths -path_delay $side -endpoint_path_count 1 {*}$search] {
    set slack [format %.3f [get_property $end slack]]
    set name [get_full_name [get_property $end endpoint]]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
}
set failing 0
dict for {name slack} $worst {
  puts $items [list $kind $slack $name]
  if {$slack < 0} {
    incr failing
  }
}

# DATA TRANSITIONS
# The clock tree is frozen and keeps the SDC's own limit, so only pins off the
# clock network are held to the data figure. A net counts once, at its worst
# pin, and a port's net carries the port's name. The 20 slowest nets are listed
# even when they pass.
set slow_nets 0
if {$corner eq "SS"} {
  set pins {}
  foreach pin [get_pins *] {
    lappend pins $pin [get_nets -quiet -of_objects $pin]
  }
  foreach port [get_ports *] {
    lappend pins [sta::get_port_pin $port] [get_nets -quiet [get_full_name $port]]
  }
  set worst [dict create]
  foreach {pin net} $pins {
    if {$net in {"" NULL} || [sta::is_clock $pin]} {
      continue
    }
    set value [format %.3f [get_property $pin slew_max]]
    set name [get_full_name $net]
    if {![dict exists $worst $name] || $value > [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $value [get_full_name $pin]]
    }
  }
  set ranked [lsort -real -decreasing -index 1 [lmap {name item} $worst {list $name {*}$item}]]
  set nearest 0
  foreach item $ranked {
    lassign $item name value pin
    if {$value > $data_transition} {
      incr slow_nets
    } elseif {[incr nearest] > 20} {
      break
    }
    puts $items [list slew $value $name $pin]
  }
}

puts $items end
close $items
puts [format "r5 %s %s %s instances %d %s_endpoints %d slew_nets %d" \
  $level $mode $corner $instances $kind $failing $slow_nets]
