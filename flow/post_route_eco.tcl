source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir eco_common.tcl]

set input  [file normalize $::env(ECO_INPUT)]
set output [file normalize $::env(ECO_OUTPUT)]
set work   $output.eco
set timer  {openroad -no_splash}
if {[info exists ::env(ECO_TIMER)] && $::env(ECO_TIMER) ne ""} {
  set timer $::env(ECO_TIMER)
}
file delete -force $work
file mkdir $work [file dirname $output]

# TIMING SESSIONS
# Each round's DEF is extracted and timed as sign-off does it, one mode and
# corner a session: hold at the fast corner, setup and slew at the slow one.
proc run_timer {script log} {
  set command [list {*}$::timer -threads $::session_threads -exit [file join $::flow_dir $script]]
  open "|$command >& $log" w
}

proc time_layout {def tag} {
  set dir [file join $::work $tag]
  file mkdir $dir
  set ::env(ECO_DEF) $def
  set ::env(ECO_SPEF) [file join $dir parasitics.spef]
  extract_def $def $::env(ECO_SPEF) [file join $dir extract.log]

  set ::session_threads [expr {max(1, $::eco_threads / (2 * [llength $::eco_modes]))}]
  set sessions {}
  foreach mode $::eco_modes {
    foreach corner {fast slow} {
      set ::env(ECO_MODE) $mode
      set ::env(ECO_CORNER) $corner
      set ::env(ECO_REPORT) [file join $dir $mode-$corner.txt]
      lappend sessions $mode-$corner [run_timer eco_timing.tcl [file join $dir $mode-$corner.log]]
    }
  }
  foreach {session channel} $sessions {
    if {[catch {close $channel}]} {
      fail "timing session $session failed, see $dir/$session.log"
    }
  }

  set found [dict create hold {} setup {} slew {} clock_slew {} summary {}]
  foreach {session channel} $sessions {
    set stream [open [file join $dir $session.txt]]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    if {[lindex $lines end] ne "end"} {
      fail "$dir/$session.txt stops short"
    }
    foreach line [lrange $lines 0 end-1] {
      switch -- [lindex $line 0] {
        hold - setup {
          lassign $line kind slack pin
          if {![dict exists $found $kind $pin] || $slack < [dict get $found $kind $pin]} {
            dict set found $kind $pin $slack
          }
        }
        slew {
          lassign $line kind slew net pin
          if {![dict exists $found slew $net] || $slew > [lindex [dict get $found slew $net] 0]} {
            dict set found slew $net [list $slew $pin]
          }
        }
        clock_slew {
          lassign $line kind slew pin
          dict set found clock_slew $pin $slew
        }
        unclocked_slew {
          lassign $line kind slew pin count
          puts "eco $tag: $session worst transition on no clocked path $slew ps at $pin, of $count pins"
        }
        summary {
          dict lappend found summary [lrange $line 1 end]
          puts "eco $tag: [lrange $line 1 end]"
        }
        default {
          fail "unparsed line in $dir/$session.txt: $line"
        }
      }
    }
  }
  return $found
}

proc failing {found kind limit} {
  dict filter [dict get $found $kind] script {pin slack} {expr {$slack < $limit}}
}

# SLACK IN THIS SESSION
# Edits are judged by the change that they make to this session's own slack,
# added to what the one-corner sessions read before them.
proc timing_object {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  return $object
}

proc end_slack {name side scene} {
  set paths [find_timing_paths -to [timing_object $name] -path_delay $side -scenes $scene \
               -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  get_property [lindex $paths 0] slack
}

proc net_slew {net} {
  set worst 0
  foreach pin [get_pins -quiet -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  foreach port [get_ports -quiet -of_objects $net] {
    set worst [expr {max($worst, [get_property $port slew_max])}]
  }
  return $worst
}

proc dbu_point {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# A partition's pin lies on its edge, far from the middle of the instance, so
# the pin's own shapes give the place.
proc pin_location {pin} {
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  if {$iterm eq "NULL"} {
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [$iterm getBBox]
  }
  dbu_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# KEPT OBJECTS
# The flow keeps the pass-through repeaters, the port registers and the
# clock gates, with the repeaters' nets, from repair. The ECO lets go of them
# for one edit at a time and keeps them again after it.
proc let_go {cells nets} {
  set block [ord::get_db_block]
  set held {}
  foreach cell $cells {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  foreach net $nets {
    set object [$block findNet [get_full_name $net]]
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  return $held
}

proc keep_again {held} {
  foreach object $held {
    $object setDoNotTouch 1
  }
}

proc take_out {cells} {
  if {[llength $cells] == 0} {
    return
  }
  set pins [get_pins -of_objects $cells]
  set nets [get_nets -of_objects $pins]
  set held [let_go [concat $cells [get_cells -of_objects [get_pins -of_objects $nets]]] $nets]
  remove_buffers {*}$cells
  keep_again $held
}

# The cells of the worst path through a pin are swapped to a faster
# threshold at the same size, the slowest stage first, until the pin's setup
# slack reaches the floor. Returns each swapped cell with its master before.
proc speed_path_through {pin floor} {
  set swaps {}
  set path [lindex [find_timing_paths -through $pin -path_delay max -group_path_count 1 \
                      -endpoint_path_count 1] 0]
  if {$path eq ""} {
    return $swaps
  }
  set stages {}
  set last 0
  foreach point [get_property $path points] {
    set object [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![sta::is_clock $object] && [get_property $object direction] eq "output"
        && ![$object is_top_level_port]} {
      lappend stages [list [get_property $object instance] [expr {$arrival - $last}]]
    }
    set last $arrival
  }
  foreach stage [lsort -real -decreasing -index 1 $stages] {
    if {[get_property $pin slack_max] >= $floor} {
      break
    }
    set cell [lindex $stage 0]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> stem vt]} {
      continue
    }
    foreach faster [lrange {L SL} [expr {$vt eq "R" ? 0 : 1}] end] {
      set held [let_go [list $cell] {}]
      set failed [catch {replace_cell $cell ${stem}_ASAP7_75t_$faster}]
      keep_again $held
      if {$failed} {
        break
      }
      lappend swaps [list $cell $master]
      if {[get_property $pin slack_max] >= $floor} {
        break
      }
    }
  }
  return $swaps
}

proc undo_swaps {swaps} {
  foreach swap [lreverse $swaps] {
    lassign $swap cell master
    set held [let_go [list $cell] {}]
    replace_cell $cell $master
    keep_again $held
  }
}

proc net_kept {name} {
  set net [[ord::get_db_block] findNet $name]
  expr {$net ne "NULL" && [$net isDoNotTouch]}
}

# A larger driver loads its own inputs more, so sizing must not take the nets
# before it past the aim, or past where they already were.
proc input_slews {cell} {
  lmap pin [get_pins -of_objects $cell -filter "direction == input"] {get_property $pin slew_max}
}

proc inputs_hold {cell before aim} {
  foreach slew [input_slews $cell] limit $before {
    if {$slew > max($aim, $limit)} {
      return 0
    }
  }
  return 1
}

# ROW SPACE
# The rows' occupied spans, so that a driver is only sized up where the larger
# cell fits at the same origin.
proc map_rows {} {
  set ::row_spans [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend ::row_spans [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    if {[[$inst getMaster] isBlock]} {
      foreach row [[ord::get_db_block] getRows] {
        set y [lindex [$row getOrigin] 1]
        if {$y > [$box yMin] && $y < [$box yMax]} {
          dict lappend ::row_spans $y [list [$box xMin] [$box xMax] [$inst getName]]
        }
      }
    }
  }
}

proc fits_in_place {name master} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set width [[[ord::get_db] findMaster $master] getWidth]
  set x0 [$box xMin]
  set x1 [expr {$x0 + $width}]
  if {$x1 > [[$block getCoreArea] xMax]} {
    return 0
  }
  foreach span [dict get $::row_spans [$box yMin]] {
    lassign $span start end other
    if {$other ne $name && $start < $x1 && $x0 < $end} {
      return 0
    }
  }
  return 1
}

proc take_row_space {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  dict lappend ::row_spans [$box yMin] [list [$box xMin] [$box xMax] $name]
}

# ROUTE MIDDLE
# The global route's cell that lies farthest from both ends of the net.
proc route_middle {name from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set best [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  set score -1
  foreach guide [[[ord::get_db_block] findNet $name] getGuides] {
    set box [$guide getBox]
    lassign [dbu_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x y
    set near [expr {min(abs($x - $x0) + abs($y - $y0), abs($x - $x1) + abs($y - $y1))}]
    if {$near > $score} {
      set score $near
      set best [list $x $y]
    }
  }
  return $best
}

# LOAD
read_libraries {slow fast}
read_db $input
set_cell_rules
unset_dont_use $eco_hold_cells
remove_fillers
set block [ord::get_db_block]
set resized [dict create]
set setup_bound {}
lassign [split $signal_layers -] bottom_layer top_layer

for {set round 1} {$round <= $eco_rounds + 1} {incr round} {
  set def [file join $work round$round.def]
  write_def $def
  set found [time_layout $def round$round]
  # An end or net is mended once it breaks the limit itself, and the repair
  # then aims past the limit by the margin. Ends that merely drift below the
  # margin as neighbours are routed again cost no cells.
  set hold_misses [failing $found hold 0]
  set setup_misses [failing $found setup $eco_setup_margin]
  set slow_nets [dict filter [dict get $found slew] script {net item} {expr {[lindex $item 0] > $eco_slew_limit}}]
  puts "eco round $round: [dict size $hold_misses] hold ends, [dict size $setup_misses] setup ends,\
    [dict size $slow_nets] slow nets, [dict size [dict get $found clock_slew]] slow clock pins"
  # The tree is frozen, so a clock pin over the limit is left to the base.
  dict for {pin slew} [dict get $found clock_slew] {
    puts "eco round $round: clock pin $pin at $slew ps, which only the base can mend"
  }
  if {[dict size $hold_misses] + [dict size $setup_misses] + [dict size $slow_nets] == 0 || $round > $eco_rounds} {
    break
  }

  read_spef [file join $work round$round parasitics.spef]
  if {$round == 1} {
    set ::clock_tree_built 1
    foreach sdc [eco_mode_sdc [lindex $eco_modes 0]] {
      read_sdc $sdc
    }
    if {$eco_hold_uncertainty ne ""} {
      set_clock_uncertainty -hold $eco_hold_uncertainty [all_clocks]
    }
    set_propagated_clock [all_clocks]
    free_test_pins
    read_spef [file join $work round$round parasitics.spef]
  }
  global_route -start_incremental
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }

  # HOLD BASELINE
  # The ends near the hold aim are read here before any edit, so that the
  # slack that slew repair takes from them is seen.
  set hold_ends [dict get $found hold]
  set hold_base [dict create]
  dict for {pin slack} $hold_ends {
    dict set hold_base $pin [end_slack $pin min fast]
  }

  set round_resized {}

  # ROLLBACK
  # A hold cell of an earlier round on a path that now misses setup is taken
  # out again, and its end gets no more hold cells.
  set removed 0
  dict for {pin slack} $setup_misses {
    foreach path [find_timing_paths -to [timing_object $pin] -path_delay max -scenes slow \
                    -group_path_count 1 -endpoint_path_count 1] {
      set cells {}
      foreach point [get_property $path points] {
        set cell [get_property [get_property $point pin] instance]
        if {$cell ne "" && [string match eco_hold* [get_full_name $cell]]} {
          lappend cells $cell
        }
      }
      if {[llength $cells] > 0} {
        take_out [lsort -unique $cells]
        incr removed [llength [lsort -unique $cells]]
        lappend setup_bound $pin
      }
    }
  }

  # SETUP
  # An end that misses setup, most often behind a slew buffer of an earlier
  # round, gets the cells of its worst path swapped to a faster threshold at
  # the same size, the slowest stage first, until it reads above the margin.
  set swapped 0
  dict for {pin slack} $setup_misses {
    set base_slack [end_slack $pin max slow]
    if {$base_slack eq ""} {
      continue
    }
    set path [lindex [find_timing_paths -to [timing_object $pin] -path_delay max -scenes slow \
                        -group_path_count 1 -endpoint_path_count 1] 0]
    set stages {}
    set last 0
    foreach point [get_property $path points] {
      set object [get_property $point pin]
      set arrival [get_property $point arrival]
      if {![sta::is_clock $object] && [get_property $object direction] eq "output"
          && ![$object is_top_level_port]} {
        lappend stages [list [get_property $object instance] [expr {$arrival - $last}]]
      }
      set last $arrival
    }
    foreach stage [lsort -real -decreasing -index 1 $stages] {
      if {$slack + [end_slack $pin max slow] - $base_slack >= $eco_setup_margin} {
        break
      }
      set cell [lindex $stage 0]
      set inst [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> stem vt]} {
        continue
      }
      foreach faster [lrange {L SL} [expr {$vt eq "R" ? 0 : 1}] end] {
        set held [let_go [list $cell] {}]
        set failed [catch {replace_cell $cell ${stem}_ASAP7_75t_$faster}]
        keep_again $held
        if {$failed} {
          break
        }
        if {![dict exists $resized $inst]} {
          dict set resized $inst $master
        }
        lappend round_resized $inst
        incr swapped
        if {$slack + [end_slack $pin max slow] - $base_slack >= $eco_setup_margin} {
          break
        }
      }
    }
  }
  puts "eco round $round: setup cells swapped to a faster threshold $swapped"

  # SLEW
  # The driver is sized up along its ladder, or to a faster threshold at the
  # same size, while that brings the net under the limit, to cells that fit
  # where it stands, so that it never moves.
  # Otherwise a buffer drives the far half of the loads from the middle of
  # the route, which on a net round the macro row lies below the row rather
  # than between its ends. An edit that takes setup through the driver below
  # the margin is taken back.
  set slew_aim [expr {$eco_slew_limit - $eco_slew_margin}]
  map_rows
  set round_moving {}
  set sized 0
  set buffered 0
  set path_swaps 0
  dict for {name item} $slow_nets {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      puts "eco round $round: slew left on $name: no such net in this session"
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1} {
      set setup_before [get_property $driver slack_max]
      set setup_floor [expr {min($setup_before, $eco_setup_margin)}]
      set cell [get_property $driver instance]
      set inst [get_full_name $cell]
      set master [get_property [get_lib_cells -of_objects $cell] name]
      set done 0
      set sizable 0
      if {[regexp {^(BUF|INV)(x\w+)_ASAP7_75t_(R|L|SL)$} $master -> family drive vt]
          && [dict exists $drive_ladders $family]
          && [lsearch -exact [dict get $drive_ladders $family] $drive] >= 0} {
        set sizable 1
        set ladder [dict get $drive_ladders $family]
        set candidates {}
        foreach size [lrange $ladder [lsearch -exact $ladder $drive] end] {
          foreach faster [lrange {R L SL} [lsearch -exact {R L SL} $vt] end] {
            if {$size ne $drive || $faster ne $vt} {
              lappend candidates ${family}${size}_ASAP7_75t_$faster
            }
          }
        }
        set tried 0
        set feeding [input_slews $cell]
        foreach candidate $candidates {
          if {![fits_in_place $inst $candidate]} {
            continue
          }
          set held [let_go [list $cell] {}]
          set failed [catch {replace_cell $cell $candidate}]
          keep_again $held
          if {$failed} {
            continue
          }
          set tried 1
          if {[get_property $driver slack_max] < $setup_floor || ![inputs_hold $cell $feeding $slew_aim]} {
            break
          }
          if {[net_slew $net] <= $slew_aim} {
            set done 1
            break
          }
        }
        if {$tried && !$done} {
          set held [let_go [list $cell] {}]
          replace_cell $cell $master
          keep_again $held
        }

        # A net that may not be buffered, being kept or ending at ports only,
        # lets its driver grow where it does not fit, and the legalizer moves
        # that driver to the nearest room, a fixed one too.
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set movable [expr {[[$block findInst $inst] getPlacementStatus] in {PLACED FIXED}}]
        if {!$done && $movable && ([net_kept $name] || [llength $loads] == 0)} {
          foreach candidate $candidates {
            set held [let_go [list $cell] {}]
            set failed [catch {replace_cell $cell $candidate}]
            keep_again $held
            if {$failed} {
              continue
            }
            if {[get_property $driver slack_max] >= $setup_floor && [net_slew $net] <= $slew_aim
                && [inputs_hold $cell $feeding $slew_aim]} {
              set done 1
              lappend round_moving $inst
              break
            }
          }
          if {!$done} {
            set held [let_go [list $cell] {}]
            replace_cell $cell $master
            keep_again $held
          }
        }
      }
      if {$done} {
        if {![dict exists $resized $inst]} {
          dict set resized $inst $master
        }
        lappend round_resized $inst
        take_row_space $inst
        incr sized
        continue
      }
      set origin [pin_location $driver]
      set from_partition [[[$block findInst $inst] getMaster] isBlock]
    } else {
      set sizable 1
      set from_partition 0
      set setup_floor {}
      set origin [pin_location [lindex [get_ports -of_objects $net] 0]]
    }

    set loads {}
    set reach 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lassign [pin_location $pin] x y
      set distance [expr {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])}]
      lappend loads [list $pin $x $y $distance]
      set reach [expr {max($reach, $distance)}]
    }
    set far [lmap load $loads {expr {[lindex $load 3] >= $reach / 2.0 ? $load : [continue]}}]
    if {[llength $far] == 0} {
      puts "eco round $round: slew left on $name: no load to buffer"
      continue
    }
    set target [list [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far]}] \
                     [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / [llength $far]}]]
    set place [route_middle $name $origin $target]

    # On a short net the load, not the wire, slows a small driver, so the
    # buffer stands beside the driver and takes every load. So it does behind
    # a driver that can't be sized (a register's output): a buffer for the far
    # loads left the near ones on the weak driver, and every round then
    # buffered the last round's buffer again (seven on one scan net).
    if {$reach < $eco_short_net || !$sizable} {
      set far $loads
      set place $origin
    }

    # A partition's output can be neither sized nor moved, so its whole net
    # takes a buffer right at the pin, once.
    if {$from_partition} {
      if {[llength $loads] == 1 && [string match eco_slew* [get_full_name [get_property [lindex $loads 0 0] instance]]]} {
        puts "eco round $round: slew left on $name: the partition's pin is buffered already"
        continue
      }
      set far $loads
      set place $origin
    }
    # A kept net is only ever sized, since a buffer over a slice would be
    # pushed into some far channel.
    if {[net_kept $name]} {
      puts "eco round $round: slew left on $name: a kept net that no size served"
      continue
    }
    set held [let_go [lmap load $far {get_property [lindex $load 0] instance}] {}]
    set failed [catch {insert_buffer -buffer_cell $slew_buffer -load_pins [lmap load $far {lindex $load 0}] \
                         -location $place -buffer_name eco_slew -net_name eco_slew} new]
    keep_again $held
    if {$failed} {
      puts "eco round $round: slew left on $name: the buffer was refused: [lindex [split $new \n] 0]"
      continue
    }
    # A buffer that takes setup below the floor is kept only if faster
    # thresholds on the worst path through the driver win the slack back.
    if {$setup_floor ne "" && [get_property $driver slack_max] < $setup_floor} {
      set swaps [speed_path_through $driver $setup_floor]
      if {[get_property $driver slack_max] < $setup_floor} {
        undo_swaps $swaps
        puts "eco round $round: slew left on $name: a buffer would take setup below [format %.1f $setup_floor] ps,\
          faster thresholds on its path too"
        take_out $new
        continue
      }
      foreach swap $swaps {
        lassign $swap cell master
        set inst [get_full_name $cell]
        if {![dict exists $resized $inst]} {
          dict set resized $inst $master
        }
        lappend round_resized $inst
      }
      incr path_swaps [llength $swaps]
    }
    incr buffered
  }
  puts "eco round $round: slew drivers sized up $sized, buffered $buffered,\
    cells swapped to a faster threshold for a buffer's delay $path_swaps"

  # HOLD
  # An end whose pin is the only load of a hold cell has that cell grown
  # first, along the hold cells, while the larger one fits where it stands:
  # a step costs a quarter of a new cell's area. Each end still below the aim
  # then gets the smallest hold cell that lifts it there, or a chain of them,
  # placed beside its pin. A cell that would take setup below the margin is
  # taken back to the size before, or out again and the next smaller one
  # tried; an end that no cell serves so is left as it is.
  map_rows
  set hold_added 0
  set hold_grown 0
  set hold_left {}
  foreach item [lsort -real -index 1 [lmap {pin slack} $hold_ends {list $pin $slack}]] {
    lassign $item pin slack
    set base [dict get $hold_base $pin]
    set now [end_slack $pin min fast]
    if {$base eq "" || $now eq ""} {
      continue
    }
    set predicted [expr {$slack + $now - $base}]
    if {$predicted >= 0} {
      continue
    }
    if {$pin in $setup_bound} {
      lappend hold_left $pin
      continue
    }
    set setup_list [expr {[dict exists $found setup $pin] ? [dict get $found setup $pin] : $eco_setup_window}]
    set setup_base [end_slack $pin max slow]
    set object [timing_object $pin]
    set feed [get_nets -quiet -of_objects $object]
    set feeder [expr {$feed eq "" ? "" : [get_pins -quiet -of_objects $feed -filter "direction == output"]}]
    if {[llength $feeder] == 1 && [llength [get_pins -quiet -of_objects $feed -filter "direction == input"]] == 1
        && [llength [get_ports -quiet -of_objects $feed]] == 0} {
      set cell [get_property $feeder instance]
      set name [get_full_name $cell]
      set master [get_property [get_lib_cells -of_objects $cell] name]
      set index [lsearch -exact $eco_hold_cells $master]
      set size $master
      if {$index >= 0 && [[$block findInst $name] getPlacementStatus] eq "PLACED"} {
        set hold_before [end_slack $pin min fast]
        foreach larger [lrange $eco_hold_cells [expr {$index + 1}] end] {
          if {![fits_in_place $name $larger]} {
            break
          }
          set held [let_go [list $cell] {}]
          replace_cell $cell $larger
          keep_again $held
          set setup [expr {$setup_base eq "" ? $setup_list : $setup_list + [end_slack $pin max slow] - $setup_base}]
          if {$setup < $eco_setup_margin} {
            set held [let_go [list $cell] {}]
            replace_cell $cell $size
            keep_again $held
            break
          }
          set size $larger
          if {$predicted + [end_slack $pin min fast] - $hold_before >= $eco_hold_margin} {
            break
          }
        }
        if {$size ne $master} {
          if {![dict exists $resized $name]} {
            dict set resized $name $master
          }
          lappend round_resized $name
          take_row_space $name
          incr hold_grown
          set predicted [expr {$slack + [end_slack $pin min fast] - $base}]
        }
      }
    }
    for {set chain 0} {$chain < 3 && $predicted < $eco_hold_margin} {incr chain} {
      set hold_before [end_slack $pin min fast]
      set kept ""
      foreach cell $eco_hold_cells {
        if {$kept eq ""} {
          set held [let_go [get_cells -quiet -of_objects $object] [get_nets -quiet -of_objects $object]]
          set failed [catch {insert_buffer -buffer_cell $cell -load_pins $object -location [pin_location $object] \
                               -buffer_name eco_hold -net_name eco_hold} new]
          keep_again $held
          if {$failed} {
            break
          }
          set kept $new
        } else {
          replace_cell $kept $cell
        }
        set gain [expr {[end_slack $pin min fast] - $hold_before}]
        set setup [expr {$setup_base eq "" ? $setup_list : $setup_list + [end_slack $pin max slow] - $setup_base}]
        if {$setup < $eco_setup_margin} {
          set index [lsearch -exact $eco_hold_cells $cell]
          if {$index == 0} {
            take_out $kept
            set kept ""
          } else {
            replace_cell $kept [lindex $eco_hold_cells [expr {$index - 1}]]
          }
          break
        }
        if {$predicted + $gain >= $eco_hold_margin} {
          break
        }
      }
      if {$kept eq ""} {
        break
      }
      incr hold_added
      set predicted [expr {$slack + [end_slack $pin min fast] - $base}]
    }
    if {$predicted < $eco_hold_margin} {
      lappend hold_left $pin
    }
  }
  puts "eco round $round: hold cells grown $hold_grown, added $hold_added, removed $removed,\
    ends left [llength $hold_left]"
  if {[llength $hold_left] > 0} {
    puts "eco round $round: hold ends that no cell serves: [lrange $hold_left 0 9]"
  }

  # LEGALIZE
  # Only new cells and the drivers that grew where they did not fit move:
  # every other cell is locked for the legalizer and set free again after it.
  set changed [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      dict set changed [$inst getName] 1
    }
  }
  foreach name $round_resized {
    dict set changed $name 1
  }
  set fixed {}
  foreach name $round_moving {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "FIXED"} {
      $inst setPlacementStatus PLACED
      lappend fixed $inst
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]
        && [lsearch -exact $round_moving [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $fixed {
    $inst setPlacementStatus FIXED
  }

  # ROUTE
  foreach name [dict keys $changed] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  set drc_report [file join $work round${round}_drc.rpt]
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $drc_report -verbose 1
}
if {[info exists drc_report] && [file size $drc_report] > 0} {
  fail "the router left violations after the ECO, see $drc_report"
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
set antennas [check_antennas -report_file [file join $work antenna.rpt]]
if {$antennas > 0} {
  fail "$antennas antenna violations after the ECO"
}

write_db  $output.odb
write_def $output.def
write_verilog $output.v
# The second stepping's views and hand-off read its finished layout's
# extraction, as the first stepping's read that of the finish stage.
if {[info exists ::env(ECO_EXTRACT)] && $::env(ECO_EXTRACT)} {
  extract_def $output.def $output.spef $output.extract.log
}

# RECORD
# The last round's timing and the cells that the ECO resized, by their base
# master, for the run record and the counts.
set stream [open $output.eco.txt w]
foreach summary [dict get $found summary] {
  puts $stream [list timing {*}$summary]
}
dict for {name master} $resized {
  set now [[[$block findInst $name] getMaster] getName]
  if {$now ne $master} {
    puts $stream [list resized $name $master $now]
  }
}
close $stream
