set build  [file normalize $::env(BREAKDOWN_BUILD)]
set levels $::env(BREAKDOWN_LEVELS)
set output [file normalize $::env(BREAKDOWN_OUTPUT)]

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach level $levels {
  foreach file [list $level/synth/$level.v $level/6_detail_place.odb $level/final.odb] {
    if {![file exists [file join $build $file]]} {
      fail "[file join $build $file] does not exist"
    }
  }
}

# GROUPS
# Cells are counted as the flow counts them, without macros, partitions, taps
# and fill. Inserted cells are told apart by the names that the flow and its
# repairs give them, and the clock tree by the nets it drives.
set groups {
  logic    "Logic"
  register "Registers"
  clock    "Clock tree"
  port     "Port buffers"
  setup    "Setup repair buffers"
  slew     "Slew repair buffers"
  hold     "Hold cells"
  tie      "Tie cells"
  remap    "Other: logic remapped by setup repair"
  wire     "Other: wire length buffers"
  repeater "Other: pass-through repeaters"
  unknown  "Other: unknown names"
}
set name_groups {
  port     {{^(input|output)\d+$} {^input_pin\d*$} {^input_buffer\d*$}}
  setup    {{^(rebuffer|split)\d+$}}
  slew     {{^(load_slew|slew_buffer)\d+$}}
  wire     {{^(max_length|wire)\d+$}}
  repeater {{^pass_repeater\d+$}}
  remap    {{^remap\d+$}}
  clock    {{^clkbuf_} {^clock_root_delay\d+$} {^macro_clock_(spine|pair|delay)\d+$} {^late_port_clock\d+$}}
}

proc area_um2 {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

proc is_counted {master} {
  expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP} &&
        ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

proc is_register {master} {
  expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}
}

proc is_clock_gate {master} {
  expr {[$master findMTerm GCLK] ne "NULL"}
}

proc is_buffer {master} {
  regexp {^(BUF|INV|CKINV|HB)} [$master getName]
}

# Escaped names lose their backslashes, so that the netlist's and the
# database's spelling meet.
proc plain {name} {
  string map {\\ {}} $name
}

# CLOCK TREE
# Everything between a clock port and the clock pins of registers, macros
# and partitions: buffers, inverters and clock gates.
proc clock_cells {ports} {
  set block [ord::get_db_block]
  set found [dict create]
  set queue {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "clock port $port is not in [$block getName]"
    }
    lappend queue [$bterm getNet]
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [dict exists $found [$inst getName]]} {
        continue
      }
      if {[is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set next [$inst findITerm GCLK]
      } elseif {![is_register $master] && [is_buffer $master]} {
        set next ""
        foreach candidate [$inst getITerms] {
          if {[$candidate isOutputSignal]} {
            set next $candidate
          }
        }
      } else {
        continue
      }
      dict set found [$inst getName] 1
      if {$next ne "" && [$next getNet] ne "NULL"} {
        lappend queue [$next getNet]
      }
    }
  }
  return $found
}

proc group_of {inst clock} {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[string match TIE* [$master getName]]} {
    return tie
  }
  if {[is_register $master]} {
    return register
  }
  if {[dict exists $clock $name] || [is_clock_gate $master]} {
    return clock
  }
  if {[regexp {^hold\d+$} $name] || [regexp {^HB\d} [$master getName]]} {
    return hold
  }
  dict for {group patterns} $::name_groups {
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        return $group
      }
    }
  }
  if {[dict exists $::synthesis [plain $name]]} {
    return logic
  }
  return unknown
}

# UTILIZATION
# Standard cells with taps, without fill and decap, plus macros, over the
# core area, as the floorplan check and sign-off count it.
proc utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER" && ![regexp {^(FILL|DECAP)} [$master getName]]} {
      set used [expr {$used + [area_um2 $master]}]
    }
  }
  list [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}] $used
}

proc count_groups {} {
  set counts [dict create]
  foreach {group label} $::groups {
    dict set counts $group [list 0 0.0]
  }
  return $counts
}

proc add_to {countsVar group area} {
  upvar $countsVar counts
  lassign [dict get $counts $group] count sum
  dict set counts $group [list [incr count] [expr {$sum + $area}]]
}

set results [dict create]
foreach level $levels {
  # SYNTHESIS
  # The netlist is read as text, one instance a line, and each master is
  # looked up in the routed database's libraries.
  read_db [file join $build $level final.odb]
  set db [ord::get_db]
  set synthesis [dict create]
  set stream [open [file join $build $level synth $level.v]]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s+([A-Za-z]\w*)\s+(\S+)\s*\($} $line -> master name]} {
      dict set synthesis [plain $name] $master
    }
  }
  close $stream
  if {[dict size $synthesis] == 0} {
    fail "no instances read from the $level netlist"
  }
  set synthesized [count_groups]
  dict for {name master_name} $synthesis {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      fail "$level netlist instance $name has an unknown master $master_name"
    }
    if {[$master isBlock]} {
      continue
    }
    if {[string match TIE* $master_name]} {
      set group tie
    } elseif {[is_register $master]} {
      set group register
    } elseif {[is_clock_gate $master]} {
      set group clock
    } else {
      set group logic
    }
    add_to synthesized $group [area_um2 $master]
  }

  # ROUTED
  set block [ord::get_db_block]
  set clock_ports [string trim $::env(CLOCKS_$level)]
  set clock [clock_cells $clock_ports]
  set routed [count_groups]
  set unknown [dict create]
  set resized 0
  set resized_area 0.0
  set partitions 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] in $levels} {
      incr partitions
    }
    if {![is_counted $master]} {
      continue
    }
    set group [group_of $inst $clock]
    set area [area_um2 $master]
    add_to routed $group $area
    if {$group eq "unknown"} {
      regsub -all {\d+} [$inst getName] N pattern
      dict incr unknown $pattern
    }
    if {$group eq "logic" && [dict get $synthesis [plain [$inst getName]]] ne [$master getName]} {
      incr resized
      set old [$db findMaster [dict get $synthesis [plain [$inst getName]]]]
      set resized_area [expr {$resized_area + $area - [area_um2 $old]}]
    }
  }

  # SLEW BUFFERS BY STAGE
  # Detailed placement repairs slew at the 120 ps limit, the clock tree and
  # global route stages at the flow's slew margin below it, and the rounds
  # after routing at 110 ps with slew_buffer.
  set slew_names {}
  foreach inst [$block getInsts] {
    if {[regexp {^load_slew\d+$} [$inst getName]]} {
      lappend slew_names [$inst getName]
    }
  }
  set routed_utilization [utilization]
  ord::clear

  read_db [file join $build $level 6_detail_place.odb]
  set block [ord::get_db_block]
  set early_slew 0
  set early_slew_area 0.0
  foreach name $slew_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      incr early_slew
      set early_slew_area [expr {$early_slew_area + [area_um2 [$inst getMaster]]}]
    }
  }
  set placed_utilization [utilization]
  ord::clear

  dict set results $level [dict create synthesized $synthesized routed $routed unknown $unknown \
    resized $resized resized_area $resized_area partitions $partitions \
    early_slew $early_slew early_slew_area $early_slew_area \
    placed $placed_utilization routed_utilization $routed_utilization]
}

# TABLES
proc row {cells} {
  set text "   * - [lindex $cells 0]\n"
  foreach cell [lrange $cells 1 end] {
    append text "     - $cell\n"
  }
  return $text
}

proc number {value {digits 0}} {
  set text [format "%.${digits}f" $value]
  while {[regsub {^(-?\d+)(\d{3})} $text {\1,\2} text]} {}
  return $text
}

proc growth {value {digits 0}} {
  if {$value > 0} {
    return "+[number $value $digits]"
  }
  number $value $digits
}

set text ""
dict for {level result} $results {
  set synthesized [dict get $result synthesized]
  set routed [dict get $result routed]
  append text ".. list-table:: $level, cells by group after synthesis and after routing\n"
  append text "   :header-rows: 1\n\n"
  append text [row {Group "Synthesis cells" "Synthesis area (um2)" "Routed cells" "Routed area (um2)" \
    "Growth (cells)" "Growth (um2)"}]
  set totals {0 0.0 0 0.0}
  foreach {group label} [concat $groups {total Total}] {
    if {$group eq "total"} {
      lassign $totals synth_count synth_area routed_count routed_area
    } else {
      lassign [dict get $synthesized $group] synth_count synth_area
      lassign [dict get $routed $group] routed_count routed_area
      if {$synth_count == 0 && $routed_count == 0} {
        continue
      }
      set totals [lmap sum $totals value [list $synth_count $synth_area $routed_count $routed_area] {
        expr {$sum + $value}
      }]
    }
    append text [row [list $label [number $synth_count] [number $synth_area 1] [number $routed_count] \
      [number $routed_area 1] [growth [expr {$routed_count - $synth_count}]] \
      [growth [expr {$routed_area - $synth_area}] 1]]]
  }
  append text "\n"
}

append text ".. list-table:: Utilization of the partitions\n"
append text "   :header-rows: 1\n\n"
append text [row {Level "Core (um2)" "Used after placement (um2)" "Utilization after placement" \
  "Used after routing (um2)" "Utilization after routing"}]
dict for {level result} $results {
  if {[dict get $result partitions] > 0} {
    continue
  }
  lassign [dict get $result placed] core placed
  lassign [dict get $result routed_utilization] core routed
  append text [row [list $level [number $core 1] [number $placed 1] [format %.1f%% [expr {100 * $placed / $core}]] \
    [number $routed 1] [format %.1f%% [expr {100 * $routed / $core}]]]]
}
append text "\nUtilization is the area of the standard cells with taps, without fill and\n"
append text "decap, plus the macros, over the core area, as the floorplan check and\n"
append text "sign-off's placement figure count it.\n\n"

# NOTES
dict for {level result} $results {
  lassign [dict get $result routed slew] slew_count slew_area
  lassign [dict get $result routed logic] logic_count
  set early_slew [dict get $result early_slew]
  set early_slew_area [dict get $result early_slew_area]
  append text [format "%s: %s of %s logic cells from synthesis were resized by repair (%s um2). " \
    $level [number [dict get $result resized]] [number $logic_count] [growth [dict get $result resized_area] 1]]
  append text [format "Of %s slew repair buffers (%s um2), %s (%s um2) were already in place after detailed placement, where slew is repaired at the 120 ps limit, and %s (%s um2) came later, under the slew margin or after routing." \
    [number $slew_count] [number $slew_area 1] [number $early_slew] [number $early_slew_area 1] \
    [number [expr {$slew_count - $early_slew}]] [number [expr {$slew_area - $early_slew_area}] 1]]
  set unknown [dict get $result unknown]
  if {[dict size $unknown] > 0} {
    append text " Cells of unknown name: [join [lmap {pattern count} $unknown {string cat $pattern " " $count}] {, }]."
  }
  append text "\n\n"
}

file mkdir [file dirname $output]
set stream [open $output w]
puts -nonewline $stream $text
close $stream
puts $text
puts "cell breakdown written to $output"
