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
  set starts [dict create]
  set hold_delays [dict create]
  set hold_masters [dict create]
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
    dict set hold_delays $run {}
    foreach line [lrange $lines 0 end-1] {
      switch -- [lindex $line 0] {
        instances {
          set count [lindex $line 1]
          if {[info exists instances] && $instances != $count} {
            fail "the runs count $instances and $count instances"
          }
          set instances $count
        }
        area {
          if {[info exists area] && $area ne [lrange $line 1 end]} {
            fail "the runs count cell areas of $area and [lrange $line 1 end]"
          }
          set area [lrange $line 1 end]
        }
        hold - setup {
          lassign $line kind slack endpoint start
          set known [dict exists [set $kind] $endpoint]
          if {$known && $slack == [lindex [dict get [set $kind] $endpoint] 0]} {
            dict lappend $kind $endpoint $mode
          } elseif {!$known || $slack < [lindex [dict get [set $kind] $endpoint] 0]} {
            dict set $kind $endpoint [list $slack $mode]
            dict set starts $kind $endpoint $start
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
        hold_cell {
          lassign $line kind name master delay cell_area
          dict lappend hold_delays $run $delay
          if {$run eq "func-FF"} {
            dict lappend hold_masters $master [list $delay $cell_area]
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
  if {![info exists area]} {
    fail "no cell area counted in $level"
  }
  lassign $area cell_area hold_count hold_area

  # The lists also hold each run's nearest items, which pass.
  set failing_hold [dict filter $hold script {name item} {expr {[lindex $item 0] < 0}}]
  set failing_setup [dict filter $setup script {name item} {expr {[lindex $item 0] < 0}}]
  set slow_nets [dict filter $slew script {name item} {expr {[lindex $item 0] > $data_transition}}]
  set limit [expr {int(floor($instances * $::env(R5_LIMIT_PCT) / 100.0))}]
  set total [expr {[dict size $failing_hold] + [dict size $failing_setup] + [dict size $slow_nets]}]
  set line [format "r5 %s instances %d limit %d hold_endpoints %d setup_endpoints %d slew_nets %d total %d" \
    $level $instances $limit [dict size $failing_hold] [dict size $failing_setup] [dict size $slow_nets] $total]
  set faults {}
  if {$total > $limit} {
    lappend faults "$total failing endpoints and slow nets, over $limit"
  }

  # HOLD CELL DELAY
  # The mean over the level's hold cells, in whichever FF run gives the
  # smaller mean, so that the projection errs high.
  set delay ""
  set measured 0
  foreach run {func-FF shift-FF} {
    set delays [dict get $hold_delays $run]
    if {[llength $delays] == 0} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$delays] / double([llength $delays])}]
    if {$delay eq "" || $mean < $delay} {
      set delay $mean
      set measured [llength $delays]
    }
  }
  if {[dict size $failing_hold] > 0 && ($delay eq "" || $delay <= 0)} {
    fail "$level has failing hold ends but no hold cell delay to project from"
  }

  # ECO PROJECTION
  # A failing hold end takes ceil(deficit / delay) hold cells, a failing setup
  # end one resize and a slow net one resize or buffer. Ends reached from one
  # start point could share one chain at its net, which gives the lower
  # figure. The projection takes the ends one by one, since a chain at a
  # shared net also delays its passing ends and their setup paths.
  set cells_by_end 0
  set deficits [dict create]
  dict for {endpoint item} $failing_hold {
    set deficit [expr {-[lindex $item 0]}]
    incr cells_by_end [expr {int(ceil($deficit / $delay))}]
    set start [dict get $starts hold $endpoint]
    if {![dict exists $deficits $start] || $deficit > [dict get $deficits $start]} {
      dict set deficits $start $deficit
    }
  }
  set cells_by_start 0
  dict for {start deficit} $deficits {
    incr cells_by_start [expr {int(ceil($deficit / $delay))}]
  }
  set changes [expr {$cells_by_end + [dict size $failing_setup] + [dict size $slow_nets]}]
  if {$changes > $limit} {
    lappend faults "the ECO would add or resize $changes instances, over $limit"
  }

  # HOLD CELL SHARE
  # Added hold cells take the mean area of the level's own. The resizes and
  # slew buffers are left out of the added area, so the share errs high.
  set hold_share_limit $::env(R5_HOLD_SHARE_PCT)
  set mean_area [expr {$hold_count > 0 ? $hold_area / $hold_count : 0.0}]
  set added_area [expr {$cells_by_end * $mean_area}]
  set share_now [expr {100.0 * $hold_area / $cell_area}]
  set share_after [expr {100.0 * ($hold_area + $added_area) / ($cell_area + $added_area)}]
  if {$share_after >= $hold_share_limit} {
    lappend faults [format "hold cells would take %.2f%% of cell area, %s%% at most" $share_after $hold_share_limit]
  }

  set projection [format "r5 %s eco hold_cells %d (%d by start point) setup_resizes %d slew_fixes %d changes %d limit %d" \
    $level $cells_by_end $cells_by_start [dict size $failing_setup] [dict size $slow_nets] $changes $limit]
  set shown_delay none
  if {$delay ne ""} {
    set shown_delay [format %.2f $delay]
  }
  set hold_line [format "r5 %s hold_cell_delay %s ps (%d of %d cells at FF) hold_share %.2f%% after %.2f%% limit %s%%" \
    $level $shown_delay $measured $hold_count $share_now $share_after $hold_share_limit]
  set verdict [expr {[llength $faults] > 0 ? "FAIL" : "PASS"}]

  set stream [open [file join $reports report.txt] w]
  puts $stream "$line\n$projection\n$hold_line"
  foreach fault $faults {
    puts $stream "FAIL: $fault"
  }
  puts $stream $verdict
  puts $stream "\nProjected ECO (instances)"
  puts $stream [format "%-40s %8d" "hold cells, each failing end alone" $cells_by_end]
  puts $stream [format "%-40s %8d" "hold cells, once per start point" $cells_by_start]
  puts $stream [format "%-40s %8d" "setup resizes" [dict size $failing_setup]]
  puts $stream [format "%-40s %8d" "slew resizes or buffers" [dict size $slow_nets]]
  puts $stream [format "%-40s %8d" "added and resized" $changes]
  puts $stream [format "%-40s %8d" "limit ($::env(R5_LIMIT_PCT)% of $instances)" $limit]
  puts $stream "\nHold cell share of cell area"
  puts $stream [format "%-40s %8.1f" "cell area (um2)" $cell_area]
  puts $stream [format "%-40s %8.1f" "hold cell area now (um2, $hold_count cells)" $hold_area]
  puts $stream [format "%-40s %8.1f" "added hold cell area (um2)" $added_area]
  puts $stream [format "%-40s %8.2f" "share now (%)" $share_now]
  puts $stream [format "%-40s %8.2f" "share after the ECO (%)" $share_after]
  puts $stream "\nHold cells of the base at FF, func mode"
  puts $stream [format "%-24s %8s %12s %10s" master cells "delay (ps)" "area (um2)"]
  foreach master [lsort [dict keys $hold_masters]] {
    set entries [dict get $hold_masters $master]
    set sum 0.0
    foreach entry $entries {
      set sum [expr {$sum + [lindex $entry 0]}]
    }
    puts $stream [format "%-24s %8d %12.2f %10.4f" $master [llength $entries] \
      [expr {$sum / [llength $entries]}] [lindex $entries 0 1]]
  }
  puts $stream "\nWorst hold endpoints at FF with $hold_uncertainty ps of uncertainty (ps)"
  puts $stream [format "%8s  %-10s  %-50s  %s" slack modes endpoint "start point"]
  foreach item [lrange [lsort -real -index 1 [lmap {name item} $hold {list $name {*}$item}]] 0 19] {
    lassign $item name slack
    puts $stream [format "%8.1f  %-10s  %-50s  %s" $slack [join [lrange $item 2 end] ,] $name \
      [dict get $starts hold $name]]
  }
  puts $stream "\nWorst data nets at SS against $data_transition ps (ps)"
  puts $stream [format "%8s  %-10s  %-40s  %s" slew modes net pin]
  foreach item [lrange [lsort -real -decreasing -index 1 [lmap {name item} $slew {list $name {*}$item}]] 0 19] {
    lassign $item name value pin
    puts $stream [format "%8.1f  %-10s  %-40s  %s" $value [join [lrange $item 3 end] ,] $name $pin]
  }
  close $stream
  puts "$line\n$projection\n$hold_line"
  foreach fault $faults {
    puts "FAIL: $fault"
  }
  puts $verdict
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
# and the netlist holds no fill, decap or tap cells. Their area is the LEF
# outline, as the flow counts it. Hold cells are those that hold repair names
# hold<N>, and the kit's delay cells (HB*) wherever they stand.
set outlines [dict create]
foreach vt {R L SL} {
  set stream [open $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  set master ""
  foreach line [split [read $stream] \n] {
    if {[regexp {^(MACRO|SITE)\s+(\S+)} $line -> kind name]} {
      set master [expr {$kind eq "MACRO" ? $name : ""}]
    } elseif {$master ne "" && [regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
      dict set outlines $master [expr {$width * $height}]
    }
  }
  close $stream
}

set instances 0
set cell_area 0.0
set hold_cells {}
set hold_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  if {![dict exists $outlines $master]} {
    fail "$master has no outline in the LEF"
  }
  incr instances
  set area [dict get $outlines $master]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold\d+$} [get_full_name $cell]] || [regexp {^HB\d} $master]} {
    lappend hold_cells $cell
    set hold_area [expr {$hold_area + $area}]
  }
}
puts $items [list instances $instances]
puts $items [list area [format %.4f $cell_area] [llength $hold_cells] [format %.4f $hold_area]]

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
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slack [get_full_name [get_property $end startpoint]]]
    }
  }
}
set failing 0
dict for {name item} $worst {
  lassign $item slack start
  puts $items [list $kind $slack $name $start]
  if {$slack < 0} {
    incr failing
  }
}

# HOLD CELL DELAY
# The delay that the base's hold repair bought with each hold cell, from its
# input to its output at FF, with the derates of the SDC. Rise and fall are
# averaged. A cell on no timed path has no arrival and is left out.
if {$corner eq "FF"} {
  foreach cell $hold_cells {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $input] != 1 || [llength $output] != 1} {
      fail "hold cell [get_full_name $cell] is not a buffer"
    }
    set delays {}
    foreach edge {rise fall} {
      set from [get_property $input arrival_min_$edge]
      set to [get_property $output arrival_min_$edge]
      if {[string is double -strict $from] && [string is double -strict $to] && abs($from) < 1e6 && abs($to) < 1e6} {
        lappend delays [expr {$to - $from}]
      }
    }
    if {[llength $delays] == 2} {
      puts $items [list hold_cell [get_full_name $cell] [get_property $cell ref_name] \
        [format %.3f [expr {([lindex $delays 0] + [lindex $delays 1]) / 2}]] \
        [format %.4f [dict get $outlines [get_property $cell ref_name]]]]
    }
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
