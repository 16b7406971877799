source [file join [file dirname [info script]] common.tcl]

# DESIGN
read_libraries
read_physical
read_verilog $::env(NETLIST)
link_design $level
read_constraints 1_floorplan
check_constraints 1_floorplan

# DIE AND ROWS
set die_area [list 0 0 {*}$die_size]
set core_area [list $core_margin $core_margin \
  [expr {$core_margin + [lindex $core_size 0]}] [expr {$core_margin + [lindex $core_size 1]}]]
initialize_floorplan -site asap7sc7p5t -die_area $die_area -core_area $core_area
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACROS
# A queue's two macros share their address nets, so pairs are found by the net
# on waddr_in[0] and ordered by name, source 0 to the west. In each pair the
# west macro is mirrored (MY) so that both pin edges face the channel.
if {[info exists macro_master]} {
  set pairs [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
      continue
    }
    set net [[$inst findITerm "waddr_in\[0\]"] getNet]
    dict lappend pairs [$net getName] [$inst getName]
  }
  set pair_list {}
  dict for {net names} $pairs {
    if {[llength $names] != 2} {
      fail "macros on write address net $net are not a pair: $names"
    }
    lappend pair_list [lsort -dictionary $names]
  }
  set pair_list [lsort -dictionary -index 0 $pair_list]

  set master [[ord::get_db] findMaster $macro_master]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set core_top [expr {$core_margin + [lindex $core_size 1]}]
  # The macro placer moves macros so that their pins sit on M4 tracks, so the
  # row is dropped to that grid to stay inside the core.
  set y [expr {floor(($core_top - $height) / $m4_pitch) * $m4_pitch}]
  set x [expr {$core_margin + $macro_west_margin}]
  foreach pair $pair_list {
    lassign $pair west east
    set east_x [expr {round(($x + $width + $macro_channel_width) / $site_width) * $site_width}]
    place_macro -macro_name $west -location [list $x $y] -orientation MY
    place_macro -macro_name $east -location [list $east_x $y] -orientation R0
    puts "macro pair [format {%-40s %-40s} $west $east] at x [format %.3f $x] and [format %.3f $east_x]"
    set x [expr {$east_x + $width}]
  }
  if {$x > $core_margin + [lindex $core_size 0]} {
    fail "macro row ends at x $x, past the core"
  }

  # The band between the macro row and the north die edge holds too few
  # tracks for the link wires that cross the row, so it is closed to signal
  # routing. Estimates, repair and the router then all take those wires below
  # the row. It starts a track clear of the supply rail on the row's edge.
  set tech [[ord::get_db] getTech]
  set row_top [expr {round(($y + $height + $m4_pitch) * $dbu)}]
  set die [$block getDieArea]
  foreach layer $crossing_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] $row_top [$die xMax] [$die yMax]
  }
}

# PARTITIONS
# Slice k is the order_slice whose src0_valid comes from the crossbar's
# link0<k>_valid. Both partitions keep their own orientation, so link pins meet
# across the channel.
if {[llength $partition_masters] > 0} {
  set crossbar ""
  set slices {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      xbar        { set crossbar $inst }
      order_slice { lappend slices $inst }
    }
  }
  if {$crossbar eq "" || [llength $slices] != $slice_count} {
    fail "the top needs one xbar and $slice_count order_slice instances"
  }
  set origins [list [$crossbar getName] $xbar_origin]
  foreach slice $slices {
    set index ""
    foreach iterm [[[$slice findITerm src0_valid] getNet] getITerms] {
      if {[$iterm getInst] eq $crossbar} {
        regexp {^link0(\d)_valid$} [[$iterm getMTerm] getName] -> index
      }
    }
    if {$index eq ""} {
      fail "[$slice getName] is not fed by a crossbar link"
    }
    lappend origins [$slice getName] [slice_origin $index]
  }
  foreach {name origin} $origins {
    place_macro -macro_name $name -location $origin -orientation R0
    set box [[$block findInst $name] getBBox]
    if {abs([$box xMin] - round([lindex $origin 0] * $dbu)) > 0 ||
        abs([$box yMin] - round([lindex $origin 1] * $dbu)) > 0} {
      fail "$name was moved off its origin $origin"
    }
  }

  # Nets between two partitions are links that cross the channel straight on
  # M4, so repair must not buffer them into a detour.
  set links 0
  foreach net [$block getNets] {
    set pins [$net getITerms]
    if {[llength $pins] < 2 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set between 1
    foreach iterm $pins {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        set between 0
      }
    }
    if {$between} {
      $net setDoNotTouch 1
      incr links
    }
  }
  puts "partition links kept as they are: $links"
}

# PINS
suppress_message PPL 70
proc place_rule_pin {name layer x y} {
  if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
    fail "port $name is missing"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

set die_width [lindex $die_size 0]
if {$level eq "order_slice"} {
  for {set source 0} {$source < 4} {incr source} {
    set index 0
    foreach suffix [link_suffixes] {
      place_rule_pin src${source}_$suffix $horizontal_pin_layer 0 [link_pin_y $source $index]
      incr index
    }
  }
  for {set bit 0} {$bit < 12} {incr bit} {
    place_rule_pin "stat_oldest\[$bit\]" $horizontal_pin_layer 0 [oldest_pin_y $bit]
  }
  set index 0
  foreach suffix [depth_suffixes] {
    place_rule_pin out_$suffix $horizontal_pin_layer $die_width [depth_pin_y $index]
    incr index
  }
}
if {$level eq "xbar"} {
  for {set source 0} {$source < 4} {incr source} {
    set index 0
    foreach suffix [link_suffixes] {
      place_rule_pin re${source}_$suffix $horizontal_pin_layer 0 [raster_pin_y $source $index]
      incr index
    }
  }
  set xbar_y [lindex $xbar_origin 1]
  for {set slice 0} {$slice < $slice_count} {incr slice} {
    set offset [expr {[lindex [slice_origin $slice] 1] - $xbar_y}]
    for {set source 0} {$source < 4} {incr source} {
      set index 0
      foreach suffix [link_suffixes] {
        place_rule_pin link${source}${slice}_$suffix $horizontal_pin_layer $die_width \
          [expr {$offset + [link_pin_y $source $index]}]
        incr index
      }
    }
    for {set bit 0} {$bit < 12} {incr bit} {
      place_rule_pin "slice${slice}_oldest\[$bit\]" $horizontal_pin_layer $die_width \
        [expr {$offset + [oldest_pin_y $bit]}]
    }
  }
}
if {$level eq "quad_xbar"} {
  set xbar_y [lindex $xbar_origin 1]
  for {set source 0} {$source < 4} {incr source} {
    set index 0
    foreach suffix [link_suffixes] {
      place_rule_pin re${source}_$suffix $horizontal_pin_layer 0 \
        [expr {$xbar_y + [raster_pin_y $source $index]}]
      incr index
    }
  }
  set die_height [lindex $die_size 1]
  for {set bit 0} {$bit < 576} {incr bit} {
    place_rule_pin "pt_in\[$bit\]" $vertical_pin_layer [pass_pin_x $bit] $die_height
    place_rule_pin "pt_out\[$bit\]" $vertical_pin_layer [pass_pin_x $bit] 0
  }
  for {set slice 0} {$slice < $slice_count} {incr slice} {
    set offset [lindex [slice_origin $slice] 1]
    set index 0
    foreach suffix [depth_suffixes] {
      place_rule_pin ds${slice}_$suffix $horizontal_pin_layer $die_width \
        [expr {$offset + [depth_pin_y $index]}]
      incr index
    }
  }
}

set regions {west left east right north top south bottom}
set sides [dict create]
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach {pattern candidate} $pin_sides {
    if {[string match $pattern $name]} {
      set side $candidate
      break
    }
  }
  if {$side eq ""} {
    fail "port $name has no side in the settings"
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    dict lappend sides $side $name
  }
}
dict for {side names} $sides {
  set_io_pin_constraint -pin_names $names -region [dict get $regions $side]:*
}
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -min_distance 2 -min_distance_in_tracks

# TAPS
# Where partitions have halos of their own, the rows are cut round each
# macro by its own halo here, and the taps then go into the rows that are
# left; otherwise the tap command cuts them by the one halo.
set tap_halo $macro_halo
if {[info exists partition_halos]} {
  set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
  set keep_out {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set halo [expr {round([macro_halo_of [[$inst getMaster] getName]] * $dbu)}]
      set box [$inst getBBox]
      lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set segments 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spans {}
    foreach area $keep_out {
      lassign $area x0 y0 x1 y1
      if {$y0 < [$box yMax] && [$box yMin] < $y1 && $x0 < [$box xMax] && [$box xMin] < $x1} {
        lappend spans [list $x0 $x1]
      }
    }
    if {[llength $spans] == 0} {
      continue
    }
    set origin [$box xMin]
    set free {}
    set start $origin
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {$x0 > $start} {
        lappend free [list $start $x0]
      }
      set start [expr {max($start, $x1)}]
    }
    if {$start < [$box xMax]} {
      lappend free [list $start [$box xMax]]
    }
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set piece 0
    foreach span $free {
      lassign $span x0 x1
      set first [expr {$origin + (($x0 - $origin + $site_step - 1) / $site_step) * $site_step}]
      set sites [expr {($x1 - $first) / $site_step}]
      if {$sites >= 8} {
        odb::dbRow_create $block ${name}_$piece $site $first $y $orient HORIZONTAL $sites $site_step
        incr piece
        incr segments
      }
    }
  }
  puts "rows cut round the macros by their own halos: $segments segments"
  set tap_halo 0
}
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $tap_halo -halo_width_y $tap_halo

check_macros
save_checkpoint 1_floorplan
