source [file join [file dirname [info script]] common.tcl]

load_checkpoint 6_detail_place 7_cts {slow fast}
set_cell_rules
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# PORT BUFFERS
# Every switching port meets a buffer, so that the views show the same port
# load and drive whatever the logic behind it becomes. Registers fixed beside
# their ports are kept from repair, which would leave their ports bare, so
# they are freed while the buffers go in.
set kept {}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] isDoNotTouch]} {
      lappend kept [$iterm getInst]
      [$iterm getInst] setDoNotTouch 0
    }
  }
}
buffer_ports -inputs -buffer_cell $input_buffer
buffer_ports -outputs -buffer_cell $output_buffer
foreach inst $kept {
  $inst setDoNotTouch 1
}

# The input buffers stay beside their pins. An input that placement repair
# already served from a slew buffer far inside has none there, and the long
# wire from its pin would load the neighbour at the top through the views, so
# it gets a buffer at the pin. Repair could take a buffer out again, so the
# input buffers are dont_touch. Output buffers stay free, so that repair can
# size them for their load.
set near [expr {round(3.0 * $dbu)}]
set pin_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"
      || [is_clock_port [$bterm getName]] || [llength [$net getITerms]] == 0} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set served 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set cell [lindex [get_lib_cells -of_objects [get_cells [[$iterm getInst] getName]]] 0]
    if {[llength [$net getITerms]] == 1 && [get_property $cell is_buffer]
        && abs($x - $pin_x) + abs($y - $pin_y) <= $near} {
      set served 1
    }
  }
  if {!$served} {
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax]) / double($dbu)}]
    insert_buffer -buffer_cell $input_buffer -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name input_pin -net_name input_pin
    incr pin_buffers
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set_dont_touch [get_cells [[$iterm getInst] getName]]
  }
}
puts "input buffers added at their pins: $pin_buffers"
detailed_placement

# MACRO CLOCK GATES
# The gates that drive the macro clock pins are taken off the clock before the
# tree is built, since the tree would balance the macros against the
# registers. The netlist's gate gives the macro pin a slow edge, so it is
# resized too. The two macros of one wrapper share a parent instance and
# form a pair.
set macro_gates {}
set pairs [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set wrapper [join [lrange [split [$inst getName] .] 0 end-2] .]
  foreach name $macro_clock_pins {
    set gate [[driver_pin [[$inst findITerm $name] getNet]] getInst]
    replace_cell [get_cells [$gate getName]] $macro_gate_cell
    [$gate findITerm CLK] disconnect
    lappend macro_gates [list $gate "[$inst getName]/$name"]
    dict lappend pairs $wrapper $gate
  }
}
puts "macro clock gates taken off the tree: [llength $macro_gates] in [dict size $pairs] pairs"

# CLOCK TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -sink_clustering_max_diameter $clock_cluster_diameter
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PORT BUDGETS
# The budgets count from the registers' mean clock arrival, which the SDC
# finds once the tree is built.
set ::clock_tree_built 1
read_constraints 7_cts
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MACRO CLOCKS
# Each macro pin is clocked macro_clock_lead before the mean register arrival
# at the fast corner, so that the 50 ps hold of its inputs is met by the
# registers' own clock-to-output. The macros stand in one row along the far
# edge, and even a branch of their own from the clock port reaches them no
# sooner than the tree reaches the registers. So the gates hang on the port
# through a spine buffer below the macro row and a buffer a macro pair, the
# register tree's root waits behind delay buffers until the macros lead by
# the margin, and delay buffers before each gate then even out the macro
# pins.
proc clock_arrival {pin corner} {
  with_output_to_variable report [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $report -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  fail "no rising clock arrival at $pin"
}

proc clock_pins {gates} {
  get_pins [lmap gate $gates {string cat [$gate getName] /CLK}]
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {$x / [llength $insts] / double($dbu)}] [expr {$y / [llength $insts] / double($dbu)}]
}

proc latest_macro {} {
  set latest {}
  foreach entry $::macro_gates {
    lappend latest [clock_arrival [lindex $entry 1] fast]
  }
  tcl::mathfunc::max {*}$latest
}

set root_delays 0
set delays 0
if {[dict size $pairs] > 0} {
  set clock_port [$block findBTerm clk]
  set port_net [$clock_port getNet]
  set tree_roots [lmap iterm [$port_net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  set gates [concat {*}[dict values $pairs]]
  foreach gate $gates {
    [$gate findITerm CLK] connect $port_net
  }
  set port_box [[lindex [$clock_port getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
  set port_y [expr {[$port_box yMax] / double($dbu) + 2 * $row_height}]
  lassign [centre $gates] spine_x
  insert_buffer -buffer_cell $macro_spine_cell -load_pins [clock_pins $gates] \
    -location [list $spine_x $macro_spine_y] -buffer_name macro_clock_spine -net_name macro_clock_spine
  # With macro_spine_groups, the row's pairs are split from west to east into
  # groups, and the spine drives a buffer at the middle of each group: one
  # spine wire along the whole row gave the far pair's buffer 84 ps of slew at
  # the slow corner. Spines of their own on the clock port gave the port's
  # wire 114 ps instead.
  if {[info exists macro_spine_groups] && $macro_spine_groups > 1} {
    set ordered [lsort -real -index 1 [lmap {wrapper pair_gates} $pairs {
      list $wrapper [lindex [centre $pair_gates] 0]
    }]]
    set per_group [expr {int(ceil([llength $ordered] / double($macro_spine_groups)))}]
    for {set first 0} {$first < [llength $ordered]} {incr first $per_group} {
      set group_gates {}
      foreach item [lrange $ordered $first [expr {$first + $per_group - 1}]] {
        lappend group_gates {*}[dict get $pairs [lindex $item 0]]
      }
      lassign [centre $group_gates] group_x
      insert_buffer -buffer_cell $macro_spine_cell -load_pins [clock_pins $group_gates] \
        -location [list $group_x $macro_spine_y] -buffer_name macro_clock_group -net_name macro_clock_group
    }
  }
  dict for {wrapper pair_gates} $pairs {
    insert_buffer -buffer_cell $macro_pair_cell -load_pins [clock_pins $pair_gates] \
      -location [centre $pair_gates] -buffer_name macro_clock_pair -net_name macro_clock_pair
  }
  estimate_parasitics -placement

  while {[mean_clock_arrival clk fast] - [latest_macro] < $macro_clock_lead} {
    insert_buffer -buffer_cell $root_delay_cell -load_pins [get_pins $tree_roots] \
      -location [list $port_x $port_y] -buffer_name clock_root_delay -net_name clock_root_delay
    estimate_parasitics -placement
    incr root_delays
    if {$root_delays > 10} {
      fail "the register tree would need over ten root delays to trail the macros"
    }
  }

  set target [expr {[mean_clock_arrival clk fast] - $macro_clock_lead}]
  for {set round 0} {$round < 8} {incr round} {
    set added 0
    foreach entry $macro_gates {
      lassign $entry gate macro_pin
      if {[clock_arrival $macro_pin fast] < $target - $macro_clock_tolerance} {
        insert_buffer -buffer_cell $macro_delay_cell -load_pins [clock_pins [list $gate]] \
          -buffer_name macro_clock_delay -net_name macro_clock_delay
        incr added
      }
    }
    if {$added == 0} {
      break
    }
    incr delays $added
    estimate_parasitics -placement
  }
}
set mean_fast [mean_clock_arrival clk fast]
puts "macro clocks: $root_delays root delays, $delays gate delays"

set report [open [file join $build_dir 7_cts_macro_clocks.rpt] w]
puts $report [format "%-60s %8s %8s" pin fast slow]
foreach entry $macro_gates {
  set macro_pin [lindex $entry 1]
  puts $report [format "%-60s %8.1f %8.1f" [string map {\\ {}} $macro_pin] \
    [clock_arrival $macro_pin fast] [clock_arrival $macro_pin slow]]
}
puts $report [format "%-60s %8.1f %8.1f" "mean register arrival" $mean_fast [mean_clock_arrival clk slow]]
close $report

# LATE PORT REGISTERS
# The registers named in late_port_registers are clocked after the mean
# register arrival at the slow corner, through delay buffers ahead of their
# clock pins: each leaf group gets another buffer while its latest register
# is under late_port_offset after the mean, and no group goes past
# late_port_cap. The mean moves with them, so the
# other port registers, which capture the inputs, end up before it and need
# less hold delay behind their ports. Every port register must stay within 5%
# of the period of the mean.
proc pin_arrivals {pins corner} {
  lmap pin $pins {clock_arrival $pin $corner}
}

set late_buffers 0
if {[info exists late_port_registers]} {
  set late_pins {}
  foreach cell [get_cells $late_port_registers] {
    lappend late_pins [get_full_name $cell]/CLK
  }
  if {[llength $late_pins] == 0} {
    fail "late_port_registers match no register"
  }
  # Registers fixed beside their ports are dont_touch, which insert_buffer
  # refuses at a load, so they are freed for the clock buffers alone.
  set kept {}
  foreach cell [get_cells $late_port_registers] {
    set inst [$block findInst [get_full_name $cell]]
    if {[$inst isDoNotTouch]} {
      lappend kept $inst
      $inst setDoNotTouch 0
    }
  }
  for {set round 0} {$round < 8} {incr round} {
    set mean [mean_clock_arrival clk slow]
    set groups [dict create]
    foreach pin $late_pins {
      dict lappend groups [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
    }
    set added 0
    dict for {net pins} $groups {
      if {[tcl::mathfunc::max {*}[pin_arrivals $pins slow]] - $mean >= $late_port_offset} {
        continue
      }
      set created [insert_buffer -buffer_cell [lindex $late_port_cells 0] -load_pins [get_pins $pins] \
        -buffer_name late_port_clock -net_name late_port_clock]
      if {[catch {get_full_name $created} buffer]} {
        set buffer [$created getName]
      }
      if {$buffer eq ""} {
        fail "insert_buffer named no buffer for $net"
      }
      estimate_parasitics -placement
      # A buffer that takes the group past the cap is swapped for a faster
      # one, and taken out again if even the fastest does.
      foreach faster [lrange $late_port_cells 1 end] {
        if {[tcl::mathfunc::max {*}[pin_arrivals $pins slow]] - $mean <= $late_port_cap} {
          break
        }
        replace_cell [get_cells $buffer] $faster
        estimate_parasitics -placement
      }
      if {[tcl::mathfunc::max {*}[pin_arrivals $pins slow]] - $mean > $late_port_cap} {
        remove_buffers [get_cells $buffer]
        estimate_parasitics -placement
      } else {
        incr added
      }
    }
    if {$added == 0} {
      break
    }
    incr late_buffers $added
  }
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  set mean [mean_clock_arrival clk slow]
  set lags [lmap arrival [pin_arrivals $late_pins slow] {expr {$arrival - $mean}}]
  puts [format "late port registers: %d delay buffers, %.1f to %.1f ps after the mean at the slow corner" \
    $late_buffers [tcl::mathfunc::min {*}$lags] [tcl::mathfunc::max {*}$lags]]
}

# The macro branch and the late port branches are kept from repair, which
# would otherwise size them back toward the registers' arrival.
foreach inst [$block getInsts] {
  if {[string match macro_clock* [$inst getName]] || [string match clock_root_delay* [$inst getName]]
      || [string match late_port_clock* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach entry $macro_gates {
  set_dont_touch [get_cells [[lindex $entry 0] getName]]
}

# REPAIR
free_test_pins
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
if {![info exists hold_corner]} {
  repair_hold -hold_margin $hold_margin
}
buffer_bare_inputs
hold_test_pins
global_connect

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

check_macros
check_supplies
estimate_parasitics -placement
report_corners 7_cts
save_checkpoint 7_cts
