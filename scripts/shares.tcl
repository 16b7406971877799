set level    $::env(LEVEL)
set database $::env(CHECK_DATABASE)
set platform $::env(PLATFORM_DIR)
set root     [file normalize [file join [file dirname [info script]] ..]]

# TARGETS
set max_slvt_pct        35.0
set max_hold_buffer_pct 8.0
set max_channel_um      12.0

# Hold repair names each buffer it inserts hold<N>, and the second
# stepping's ECO each hold cell eco_hold<N>. The kit's delay cells
# (HB*) are counted wherever they stand, since only hold repair uses them.
set hold_name {^(eco_)?hold\d+$}
set hold_master {^HB\d}

# Ports without a budget of their own are left out of the port registers.
set unbudgeted {clk pclk presetn scan_en test_mode scan_in* scan_out*}
if {$level eq "quad_xbar"} {
  lappend unbudgeted rst_n
}

set faults 0
proc violation {message} {
  incr ::faults
  puts "VIOLATION: $message"
}

if {![file exists $database]} {
  puts "FAIL: $database does not exist"
  exit 1
}

# LIBRARIES
# Both corners are loaded for the clock arrivals at the port registers.
define_corners SS FF
foreach corner {SS FF} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach vt {R L SL} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib*]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area_um2 {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# CELL SHARES
# Cells are counted as sign-off counts them, without fill, decap, taps,
# macros and partitions.
set cells 0
set cell_area 0.0
set slvt 0
set hold_buffers 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL} ||
      [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  set area [area_um2 $master]
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[regexp $hold_name [$inst getName]] || [regexp $hold_master $name]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$cells == 0} {
  puts "FAIL: $database holds no cells"
  exit 1
}
set slvt_pct [expr {100.0 * $slvt / $cells}]
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
puts [format "%s: %d cells, %.1f um2" $level $cells $cell_area]
puts [format "%s: SLVT %d cells, %.1f%% of cells (at most %.0f%%)" $level $slvt $slvt_pct $max_slvt_pct]
puts [format "%s: hold buffers %d, %.1f um2, %.2f%% of cell area (under %.0f%%)" \
  $level $hold_buffers $hold_area $hold_pct $max_hold_buffer_pct]
if {$slvt_pct > $max_slvt_pct} {
  violation [format "SLVT share %.1f%% is over %.0f%%" $slvt_pct $max_slvt_pct]
}
if {$hold_pct >= $max_hold_buffer_pct} {
  violation [format "hold buffers take %.2f%% of cell area" $hold_pct]
}

# CHANNELS
# A channel runs between facing edges of two partitions, or between a
# partition and the die edge.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in {order_slice xbar}} {
    lappend partitions $inst
  }
}
if {$level eq "quad_xbar"} {
  if {[llength $partitions] != 5} {
    puts "FAIL: the top holds [llength $partitions] partitions, not 5"
    exit 1
  }
  set die [$block getDieArea]
  set widest 0
  foreach inst $partitions {
    set box [$inst getBBox]
    set gaps [dict create \
      west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
      south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    foreach other $partitions {
      set facing [$other getBBox]
      if {$other eq $inst} {
        continue
      }
      if {[$facing yMin] < [$box yMax] && [$box yMin] < [$facing yMax]} {
        if {[$facing xMin] >= [$box xMax]} {
          dict set gaps east [expr {min([dict get $gaps east], [$facing xMin] - [$box xMax])}]
        }
        if {[$facing xMax] <= [$box xMin]} {
          dict set gaps west [expr {min([dict get $gaps west], [$box xMin] - [$facing xMax])}]
        }
      }
      if {[$facing xMin] < [$box xMax] && [$box xMin] < [$facing xMax]} {
        if {[$facing yMin] >= [$box yMax]} {
          dict set gaps north [expr {min([dict get $gaps north], [$facing yMin] - [$box yMax])}]
        }
        if {[$facing yMax] <= [$box yMin]} {
          dict set gaps south [expr {min([dict get $gaps south], [$box yMin] - [$facing yMax])}]
        }
      }
    }
    set widths {}
    dict for {side gap} $gaps {
      set width [expr {$gap / double($dbu)}]
      lappend widths [format "%s %.2f" $side $width]
      set widest [expr {max($widest, $width)}]
      if {$width > $max_channel_um} {
        violation [format "channel %s of %s is %.2f um wide" $side [$inst getName] $width]
      }
    }
    puts "$level: channels of [$inst getName] (um): [join $widths {, }]"
  }
  puts [format "%s: widest channel %.2f um (at most %.0f um)" $level $widest $max_channel_um]
}

# PORT REGISTERS
# Registers reached from an input port at D, or driving an output port,
# through combinational cells alone.
proc is_register {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}
}

proc is_budgeted {name} {
  foreach pattern $::unbudgeted {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

set port_registers [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || ![is_budgeted [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set queue [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        continue
      }
      if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
        if {[is_register $inst]} {
          if {$pin eq "D"} {
            dict set port_registers [$inst getName] $inst
          }
          continue
        }
        foreach next [$inst getITerms] {
          if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
            lappend queue [$next getNet]
          }
        }
      } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
        if {[is_register $inst]} {
          dict set port_registers [$inst getName] $inst
          continue
        }
        foreach next [$inst getITerms] {
          if {[$next isInputSignal] && [$next getNet] ne "NULL"} {
            lappend queue [$next getNet]
          }
        }
      }
    }
  }
}

# CLOCK ARRIVALS
# From the routed wires when the database has them, else from the placement.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built 1
foreach sdc [list constraints/${level}_func.sdc constraints/$level.sdc] {
  read_sdc [file join $root $sdc]
}
source $platform/setRC.tcl
if {$routed} {
  set spef [file join [file dirname $::env(CHECK_REPORT)] $level.spef]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set source "extracted wires"
} else {
  estimate_parasitics -placement
  set source "placement estimates, no routing"
}
set_propagated_clock [all_clocks]

set arrivals [dict create]
dict for {name inst} $port_registers {
  set pin [get_pins $name/CLK]
  foreach corner {SS FF} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> clock early late]} {
      puts "FAIL: no rising clock arrival at $name/CLK: $text"
      exit 1
    }
    dict lappend arrivals "$clock $corner" [expr {($early + $late) / 2}]
  }
}
set report [open $::env(CHECK_REPORT) w]
puts $report "$level port registers, clock arrivals in ps from $source"
puts $report [format "%-6s %-6s %9s %10s %8s %8s %8s %15s" clock corner registers "mean (ps)" \
  "min" "max" "skew" "most off mean"]
dict for {key times} $arrivals {
  lassign $key clock corner
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set line [format "%-6s %-6s %9d %10.1f %8.1f %8.1f %8.1f %15.1f" $clock $corner [llength $times] $mean \
    $low $high [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}]]
  puts $report $line
  puts "$level: port registers $line"
}
close $report
if {[dict size $port_registers] == 0} {
  puts "FAIL: no port register found"
  exit 1
}

if {$faults > 0} {
  puts "FAIL: $level misses $faults targets"
  exit 1
}
puts "PASS: $level meets the SLVT and hold-buffer targets[expr {$level eq {quad_xbar} ? { and the channel width} : {}}]"
