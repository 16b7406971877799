set flow_dir   [file normalize [file dirname [info script]]]
set level      $::env(LEVEL)
set build_root [file normalize $::env(BUILD_ROOT)]
set build_dir  [file join $build_root $level]
set platform   $::env(PLATFORM_DIR)

set partition_masters {}
set macro_masters {}
set pass_stages {}
set hold_cells {}
set settings_file [file join $flow_dir settings $level.tcl]
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  set settings_file [file normalize $::env(FLOW_SETTINGS)]
}
source $settings_file
if {[info exists macro_master]} {
  lappend macro_masters $macro_master
}

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# LIBRARIES
# Placement is timed at the slow corner alone. From the clock tree on, setup
# and hold are repaired at the slow and fast corners together, and the views
# are written one corner a session. The macro ships a typical view alone,
# which serves every corner under the SDC's wider derate.
set corner_codes {slow SS typical TT fast FF}

proc partition_view {master file} {
  file join $::build_root $master views $file
}

proc read_libraries {{corners slow}} {
  set options {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set options [list -corner $corner]
    }
    set code [dict get $::corner_codes $corner]
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      foreach lib [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_{R,L,SL}VT_${code}_nldm_$date.lib*]] {
        read_liberty {*}$options $lib
      }
    }
    foreach master $::macro_masters {
      read_liberty {*}$options $::platform/lib/NLDM/$master.lib
    }
    foreach master $::partition_masters {
      read_liberty {*}$options [partition_view $master ${master}_$corner.lib]
    }
  }
}

proc read_physical {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $::macro_masters {
    read_lef $::platform/lef/$master.lef
  }
  foreach master $::partition_masters {
    read_lef [partition_view $master $master.lef]
  }
}

# CONSTRAINTS
# The timer only warns about objects that an SDC line names and the design
# lacks, so the warnings are collected and stop the flow.
proc read_constraints {stage} {
  set log [file join $::build_dir ${stage}_sdc.log]
  log_begin $log
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  log_end
  set stream [open $log]
  set unmatched [regexp -all -line -inline {^.*(?:not found|does nothing|matches nothing).*$} [read $stream]]
  close $stream
  if {[llength $unmatched] > 0} {
    fail "constraints name objects that do not exist:\n[join $unmatched \n]"
  }
  source $::platform/setRC.tcl
  # The platform prices clock wires at 51 ohm/um, but the tree is routed on
  # M5 at 19, so the stock figure would buy a tree far stronger than needed.
  set_wire_rc -clock -layer M5
}

# check_setup counts an endpoint that only a set_max_delay bounds (a reset or
# a crossing into a synchronizer) as unconstrained, so an endpoint stops the
# flow only when no timed path reaches it. Ports without a delay are listed in
# the full report and do not stop it.
proc check_constraints {stage} {
  check_setup -verbose > [file join $::build_dir ${stage}_check_setup_all.rpt]
  set report [file join $::build_dir ${stage}_check_setup.rpt]
  if {![check_setup -verbose -no_clock -generated_clocks -loops > $report]} {
    fail "check_setup found unclocked registers or loops, see $report"
  }
  set listing [file join $::build_dir ${stage}_unconstrained.rpt]
  check_setup -verbose -unconstrained_endpoints > $listing
  set stream [open $listing]
  set untimed {}
  foreach line [split [read $stream] \n] {
    if {[string match "  *" $line]} {
      set pin [string trim $line]
      if {[llength [find_timing_paths -to [get_pins $pin] -path_delay max]] == 0} {
        lappend untimed $pin
      }
    }
  }
  close $stream
  if {[llength $untimed] > 0} {
    fail "[llength $untimed] endpoints are not timed, such as [lrange $untimed 0 4]"
  }
}

# CELL RULES
# The kit's smallest drive strengths and the scan and gate cells are left to
# the netlist, as in the platform's own flow.
proc set_cell_rules {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# HOLD REPAIR
# The level's hold cells are free for hold repair alone. Other repairs would
# take them as the smallest buffers, for slew and at the ports, where a real
# buffer serves better (2,657 such cells on the top after r05's first layout).
proc repair_hold {args} {
  if {[llength $::hold_cells] > 0} {
    unset_dont_use $::hold_cells
  }
  repair_timing -hold {*}$args
  if {[llength $::hold_cells] > 0} {
    set_dont_use $::hold_cells
  }
}

# TEST PINS DURING REPAIR
# The SDC holds scan_en and test_mode constant, and repair leaves a constant
# net alone. The case is lifted while repairing, so that both nets get their
# buffer trees and the shift paths along the chains get hold repair.
proc free_test_pins {} {
  foreach port {scan_en test_mode} {
    unset_case_analysis [get_ports $port]
    set_max_fanout 24 [get_ports $port]
  }
}

# BARE INPUTS
# Timing repair can remove the buffer behind an input that only a path delay
# bounds, such as an asynchronous reset, so each stage buffers again any
# input port that meets logic directly.
proc buffer_bare_inputs {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [$bterm getName] in {scan_en test_mode} || [is_clock_port [$bterm getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set cell [lindex [get_lib_cells -of_objects [get_cells [[$iterm getInst] getName]]] 0]
      if {$cell eq "" || ![get_property $cell is_buffer]} {
        insert_buffer -buffer_cell $::input_buffer -net [get_nets [$net getName]] \
          -buffer_name input_buffer -net_name input_buffer
        break
      }
    }
  }
}

proc is_clock_port {name} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $name} {
        return 1
      }
    }
  }
  return 0
}

proc hold_test_pins {} {
  foreach port {scan_en test_mode} {
    set_case_analysis 0 [get_ports $port]
  }
}

# SUPPLIES
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    fail "$open supply pins are not connected"
  }

  # A macro is joined to the grid only where a supply via lands on it.
  set vias [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          dict lappend vias [$net getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set area [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND} || ![dict exists $vias [$net getName]]} {
        continue
      }
      set landed 0
      foreach point [dict get $vias [$net getName]] {
        lassign $point x y
        if {$x > [$area xMin] && $x < [$area xMax] && $y > [$area yMin] && $y < [$area yMax]} {
          set landed 1
          break
        }
      }
      if {!$landed} {
        puts "no [$net getName] via lands on [$inst getName]"
        incr open
      }
    }
  }
  if {$open > 0} {
    fail "$open macro supply pins are not reached by the grid"
  }
}

# MACRO HALOS
# Rows, taps and the core grid keep macro_halo from every macro, unless
# partition_halos gives a partition master a halo of its own.
proc macro_halo_of {master} {
  if {[info exists ::partition_halos] && [dict exists $::partition_halos $master]} {
    return [dict get $::partition_halos $master]
  }
  return $::macro_halo
}

# MACRO LEGALITY
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db] getTech]
  set step [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![$inst isFixed]} {
      puts "macro $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    if {[$box xMin] % $step != 0 || [$box yMin] % $step != 0} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    foreach {other other_rect} $boxes {
      lassign $other_rect x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        puts "macros $name and $other overlap"
        incr faults
      }
    }
    lappend boxes $name $rect
  }
  if {$faults > 0} {
    fail "$faults macro placement faults"
  }
}

# CHECKPOINTS
proc load_checkpoint {name stage {corners slow}} {
  read_libraries $corners
  read_db [file join $::build_dir $name.odb]
  read_constraints $stage
}

# EXTRACTION
# The timer takes extracted wires through a SPEF file. The technology LEF gives
# the cut layers no resistance, so extraction would price every via at 0 and
# read the clock tree 2 to 3 ps early at the top. Each cut layer takes the
# kit's per-cut figure from its parasitics script (kOhm there), as in sign-off.
proc set_via_resistances {} {
  set stream [open $::platform/setRC.tcl]
  set text [read $stream]
  close $stream
  set tech [ord::get_db_tech]
  set count 0
  foreach {line layer kohms} [regexp -all -line -inline {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} {
      fail "the kit's via figure names a missing layer $layer"
    }
    $cut setResistance [expr {$kohms * 1000.0}]
    incr count
  }
  if {$count == 0} {
    fail "no via resistance found in $::platform/setRC.tcl"
  }
}

# The routing stage's repair rounds alone estimate on the place-and-route
# tool's own extraction of its database.
proc extract_for_timing {name} {
  set spef [file join $::build_dir $name.spef]
  set_via_resistances
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# The extraction that sign-off runs, in a session of OpenROAD on the DEF, since
# the place-and-route tool's own reads the router's wires with more
# capacitance. ECO_TIMER can name another command line for it.
proc extract_def {def spef log} {
  set timer {openroad -no_splash}
  if {[info exists ::env(ECO_TIMER)] && $::env(ECO_TIMER) ne ""} {
    set timer $::env(ECO_TIMER)
  }
  set ::env(EXTRACT_DEF) [file normalize $def]
  set ::env(EXTRACT_SPEF) [file normalize $spef]
  file delete $spef
  if {[catch {exec {*}$timer -threads 1 -exit [file join $::flow_dir extract.tcl] >& $log}]
      || ![file exists $spef] || [file size $spef] == 0} {
    fail "extraction of $def failed, see $log"
  }
}

# Every driver with a load must have parasitics once a SPEF is read. A driver
# without loads needs none, so tie cells and unread inputs are let pass.
proc check_annotation {} {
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
}

# Behind a built tree the SDC counts the port budgets from the registers'
# mean clock arrival, so the wires are priced before the SDC is read.
proc load_clocked_checkpoint {name stage parasitics} {
  set ::clock_tree_built 1
  read_libraries {slow fast}
  read_db [file join $::build_dir $name.odb]
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics $parasitics
  read_constraints $stage
  set_propagated_clock [all_clocks]
}

proc save_checkpoint {name} {
  write_db  [file join $::build_dir $name.odb]
  write_def [file join $::build_dir $name.def]
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# CLOCK TRACE
# Walks from a register clock pin back through clock gates, buffers and
# inverters to the port that drives it.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set inputs {}
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  return ""
}

proc is_scan_excluded {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# REPORTS
proc report_stage {stage} {
  set report [file join $::build_dir ${stage}_timing.rpt]
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
  report_tns -digits 1 >> $report
  report_wns -digits 1 >> $report
  report_design_area >> $report
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_design_area

  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  puts [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
}

# CORNER REPORTS
# Setup and hold at each corner, skew and the electrical limits. Hold buffers
# are the cells that hold repair names hold*.
proc report_corners {stage} {
  set report [file join $::build_dir ${stage}_timing.rpt]
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
  report_clock_skew -digits 1 >> $report
  report_clock_latency -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
  foreach corner {slow fast} {
    foreach {side label} {max setup min hold} {
      puts "$corner $label"
      report_checks -scenes $corner -path_delay $side -format end -group_path_count 1 -digits 1
    }
  }
  report_tns -max -digits 1
  report_tns -min -digits 1
  report_clock_skew -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout
  report_design_area

  set cells 0
  set slvt 0
  set hold_cells 0
  set hold_area 0
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      continue
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight]}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  puts [format "cells %d, SLVT %d (%.1f%%), hold buffers %d (%.2f%% of cell area)" $cells $slvt \
    [expr {100.0 * $slvt / max($cells, 1)}] $hold_cells [expr {100.0 * $hold_area / max($area, 1)}]]
}

