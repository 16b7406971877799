source [file join [file dirname [info script]] common.tcl]

# TARGETS
# Utilization is standard-cell area (taps and buffers in, fill and decap out)
# plus macro area over the core, in percent, held within the tolerance.
set targets {
  order_slice {
    utilization 52 tolerance 4 macro_pairs 4
    chains {clk 4}
    sides {
      src* west stat_oldest* west out_* east clk south rst_n south scan_* south test_mode south
      stat_* south
    }
  }
  xbar {
    utilization 50 tolerance 4 macro_pairs 0
    chains {clk 4}
    sides {
      re* west link* east slice* east clk south rst_n south scan_* south test_mode south
      cfg_* south stat_* south
    }
  }
  quad_xbar {
    utilization {} tolerance {} macro_pairs 0 max_channel 12.0
    chains {clk 2 pclk 1}
    sides {
      re* west ds* east pt_in* north pt_out* south apb_* south pclk south presetn south
      clk south rst_n south scan_* south test_mode south
    }
  }
}
set target [dict get $targets $level]

# The routing layers come from the level's locked limits.
set limits [open [file join $flow_dir .. signoff $level.limits.toml]]
set limits_text [read $limits]
close $limits
regexp -line {^top_layer\s*=\s*"(\w+)"} $limits_text -> limit_top_layer
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits_text -> limit_supply_layer

set faults 0
proc violation {message} {
  incr ::faults
  puts "VIOLATION: $message"
}

proc side_of {name sides} {
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      return $side
    }
  }
  return ""
}

proc is_buffer {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1 && [$inst findITerm CLK] eq "NULL"}
}

# The register or gate behind an input, past buffers and inverters.
proc driver_of {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [$inst getName]
    }
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        set iterm $candidate
      }
    }
  }
  return ""
}

# DESIGN
set input $::env(CHECK_INPUT)
if {[file extension $input] eq ".def"} {
  read_physical
  read_def $input
} else {
  read_db $input
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [$db getTech]
proc um {value} {
  expr {$value / double($::dbu)}
}
proc level_of {layer_name} {
  [$::tech findLayer $layer_name] getRoutingLevel
}
puts "checking $input against the $level targets"

# SETTINGS
if {$top_layer ne $limit_top_layer} {
  violation "settings route up to $top_layer, the limits allow $limit_top_layer"
}
if {$supply_layer ne $limit_supply_layer} {
  violation "settings put supply pins on $supply_layer, the limits ask for $limit_supply_layer"
}
if {[level_of [lindex [split $signal_layers -] end]] > [level_of $limit_top_layer]} {
  violation "signal layers $signal_layers reach above $limit_top_layer"
}
dict for {clock count} [dict get $target chains] {
  if {![dict exists $scan_chains $clock] || [llength [dict get $scan_chains $clock]] != $count} {
    violation "settings do not give clock $clock its $count scan chains"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted [side_of $name [dict get $target sides]]
  set given [side_of $name $pin_sides]
  if {$wanted eq ""} {
    violation "port $name has no target side"
  } elseif {$given ne $wanted} {
    violation "settings put port $name on the [expr {$given eq {} ? {no} : $given}] side, the target is $wanted"
  }
}

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {abs($die_width - [lindex $die_size 0]) > 0.001 || abs($die_height - [lindex $die_size 1]) > 0.001} {
  violation "die is $die_width x $die_height um, the settings give $die_size"
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]] &&
            ![string match FILL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height [um [$core dx]] [um [$core dy]]]
puts [format "cells %d, cell area %.1f um2, macro area %.1f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area $utilization]
set wanted [dict get $target utilization]
if {$wanted ne ""} {
  set tolerance [dict get $target tolerance]
  if {abs($utilization - $wanted) > $tolerance} {
    violation [format "utilization %.1f%% is outside %d +/- %d%%" $utilization $wanted $tolerance]
  }
  if {$target_utilization != $wanted} {
    violation "settings aim at $target_utilization% utilization, the target is $wanted%"
  }
}

# MACROS AND KEEP-OUTS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set halo [expr {round($macro_halo * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    violation "macro [$macro getName] lies outside the core"
  }
  if {![$macro isFixed]} {
    violation "macro [$macro getName] is not fixed"
  }
}
set keep_out {}
foreach macro $macros {
  set box [$macro getBBox]
  set own [expr {round([macro_halo_of [[$macro getMaster] getName]] * $dbu)}]
  lappend keep_out [$macro getName] [list [expr {[$box xMin] - $own}] [expr {[$box yMin] - $own}] \
    [expr {[$box xMax] + $own}] [expr {[$box yMax] + $own}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach {name area} $keep_out {
    lassign $area x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      violation "cell [$inst getName] lies within the keep-out of $name"
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach {name area} $keep_out {
    lassign $area x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      violation "row [$row getName] runs into the keep-out of $name"
    }
  }
}

# MACRO ORIENTATION
# Pins are on the macro's left edge, so R0 faces west and MY faces east. Each
# macro needs a partner of the same queue facing it across its channel.
set pairs 0
set channels {}
if {[dict get $target macro_pairs] > 0} {
  set channel [expr {round($macro_channel_width * $dbu)}]
  set slack [expr {3 * round($site_width * $dbu)}]
  foreach macro $macros {
    set orient [$macro getOrient]
    if {$orient ni {R0 MY}} {
      violation "macro [$macro getName] is turned $orient, its pins must face east or west"
      continue
    }
    if {[$core yMax] - [[$macro getBBox] yMax] > round($m4_pitch * $dbu)} {
      violation "macro [$macro getName] is not against the north core edge"
    }
    set box [$macro getBBox]
    set facing [expr {$orient eq "MY" ? "east" : "west"}]
    set partner ""
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other eq $macro || [$other_box yMin] != [$box yMin]} {
        continue
      }
      if {$facing eq "east"} {
        set gap [expr {[$other_box xMin] - [$box xMax]}]
      } else {
        set gap [expr {[$box xMin] - [$other_box xMax]}]
      }
      if {abs($gap - $channel) <= $slack} {
        set partner $other
      }
    }
    if {$partner eq ""} {
      violation "macro [$macro getName] faces $facing with no macro across its channel"
    } elseif {[$partner getOrient] ne [expr {$facing eq "east" ? "R0" : "MY"}]} {
      violation "macro [$macro getName] faces $facing, but [$partner getName] across the channel turns its back"
    } elseif {[driver_of [$partner findITerm "waddr_in\[0\]"]] ne [driver_of [$macro findITerm "waddr_in\[0\]"]]} {
      violation "macros [$macro getName] and [$partner getName] share a channel but not a queue"
    } elseif {$facing eq "east"} {
      incr pairs
      lappend channels [list [expr {[$box xMax] + $halo}] [$box yMin] \
        [expr {[[$partner getBBox] xMin] - $halo}] [$box yMax]]
    }
  }

  # Room left in each channel for the hold buffers of the macro inputs.
  set buffer_area [expr {[um [[$db findMaster BUFx2_ASAP7_75t_R] getWidth]] * $row_height}]
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    set used 0.0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
      }
    }
    set area [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
    puts [format "channel at x %.1f um: %.0f um2 of rows, %.0f%% used, room for %d buffers" \
      [um $x0] $area [expr {100 * $used / $area}] [expr {int(($area - $used) / $buffer_area)}]]
  }
  if {$pairs != [dict get $target macro_pairs]} {
    violation "$pairs macro pairs face a shared channel, the target is [dict get $target macro_pairs]"
  }
}

# CHANNELS
if {[dict exists $target max_channel]} {
  set limit [expr {round([dict get $target max_channel] * $dbu)}]
  foreach macro $macros {
    set box [$macro getBBox]
    set gaps [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
      south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    foreach other $macros {
      if {$other eq $macro} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
        if {[$other_box xMin] >= [$box xMax]} {
          dict set gaps east [expr {min([dict get $gaps east], [$other_box xMin] - [$box xMax])}]
        }
        if {[$other_box xMax] <= [$box xMin]} {
          dict set gaps west [expr {min([dict get $gaps west], [$box xMin] - [$other_box xMax])}]
        }
      }
      if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]} {
        if {[$other_box yMin] >= [$box yMax]} {
          dict set gaps north [expr {min([dict get $gaps north], [$other_box yMin] - [$box yMax])}]
        }
        if {[$other_box yMax] <= [$box yMin]} {
          dict set gaps south [expr {min([dict get $gaps south], [$box yMin] - [$other_box yMax])}]
        }
      }
    }
    dict for {side gap} $gaps {
      if {$gap > $limit} {
        violation [format "channel %s of %s is %.2f um wide" $side [$macro getName] [um $gap]]
      }
    }
  }
}

# PINS
set top_level [level_of $limit_top_layer]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set side [side_of $name [dict get $target sides]]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $limit_supply_layer} {
          violation "supply pin $name has a shape on $layer"
        }
        continue
      }
      if {[level_of $layer] > $top_level} {
        violation "port $name is on $layer, above $limit_top_layer"
      }
      set on_edge [dict create \
        west  [expr {[$box xMin] == [$die xMin]}] east  [expr {[$box xMax] == [$die xMax]}] \
        south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]]
      if {$side ne "" && ![dict get $on_edge $side]} {
        violation "port $name is not on the $side edge"
      }
      set wanted_layer [expr {$side in {west east} ? $horizontal_pin_layer : $vertical_pin_layer}]
      if {$side ne "" && $layer ne $wanted_layer} {
        violation "port $name is on $layer, not $wanted_layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set layer [$via getTopLayer]
      }
      if {[$layer getRoutingLevel] > [level_of $limit_supply_layer]} {
        violation "supply net [$net getName] has a shape on [$layer getName]"
        break
      }
    }
  }
}

# LINK ALIGNMENT
# In the top every link net, and every bit of a slice's oldest bound, runs
# straight across the channel, so the crossbar pin and the slice pin stand at
# the same height.
if {$level eq "quad_xbar"} {
  set links 0
  foreach net [$block getNets] {
    set heights {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock] &&
          [regexp {^(link\d\d_|src\d_|slice\d_oldest|stat_oldest)} [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $heights] == 2} {
      incr links
      if {[lindex $heights 0] != [lindex $heights 1]} {
        violation [format "link net %s bends by %.3f um" [$net getName] \
          [um [expr {abs([lindex $heights 0] - [lindex $heights 1])}]]]
      }
    }
  }
  puts "link nets aligned: $links"
}

# SCAN
# The scan inputs that a net reaches, directly or through buffers and inverters.
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found port [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found flop $inst
      } elseif {[is_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops $name 0
    if {[is_scan_excluded $name]} {
      violation "synchronizer flop $name is scanned"
    }
  } elseif {[string match DFFHQN* $master] && ![is_scan_excluded $name]} {
    violation "flop $name ($master) is not scanned"
  }
}
set chains 0
dict for {clock ports} $scan_chains {
  foreach port $ports {
    set bterm [$block findBTerm "scan_in\[$port\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      violation "scan_in\[$port\] starts no chain"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set end ""
    while {1} {
      set loads [scan_loads $net]
      set flops {}
      set outputs {}
      foreach {kind object} $loads {
        if {$kind eq "flop"} {
          lappend flops $object
        } elseif {[string match scan_out* $object]} {
          lappend outputs $object
        }
      }
      if {[llength $flops] + [llength $outputs] != 1} {
        violation "chain $port forks or breaks after $length flops"
        break
      }
      if {[llength $outputs] == 1} {
        set end [lindex $outputs 0]
        break
      }
      set flop [lindex $flops 0]
      set name [$flop getName]
      if {[dict get $scan_flops $name]} {
        violation "flop $name is on more than one chain"
        break
      }
      dict set scan_flops $name 1
      if {[clock_root [$flop findITerm CLK]] ne $clock} {
        violation "flop $name on chain $port is not clocked by $clock"
      }
      incr length
      set net [[$flop findITerm QN] getNet]
    }
    if {$end ne "" && $end ne "scan_out\[$port\]"} {
      violation "chain from scan_in\[$port\] ends at $end"
    }
    if {$end ne ""} {
      incr chains
      puts "chain $port: clock $clock, $length flops, ends at $end"
    }
  }
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained > 0} {
  violation "$unchained scan flops are on no chain"
}
set scan_enable [[$block findBTerm scan_en] getNet]
set fanout [llength [$scan_enable getITerms]]
if {$fanout > 64} {
  violation "scan_en drives $fanout pins without a buffer tree"
}

# VERDICT
if {$faults > 0} {
  puts "floorplan check: $faults violations"
  exit 1
}
puts "floorplan check: passed ($chains chains, [dict size $scan_flops] scan flops, $pairs macro pairs)"
