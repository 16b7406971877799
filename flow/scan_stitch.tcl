source [file join [file dirname [info script]] common.tcl]

load_checkpoint 4_global_place 5_scan_stitch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS BY CLOCK
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  set box [$inst getBBox]
  dict lappend domains $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}
dict for {root flops} $domains {
  if {![dict exists $scan_chains $root]} {
    fail "[llength $flops] scan flops are clocked from '$root', which has no chains"
  }
}

# NETS
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# A scan output is tied low in the RTL. Its tie cell goes once the port is freed.
proc free_output {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $net
  }
}

# CHAINS
# Each clock's flops are cut into vertical strips of equal count, one chain a
# strip, west to east. A chain runs north through the west half of its strip
# and back south through the east half, turning at the end of each band, so
# that both ends lie near the scan ports on the south edge.
set band_height [expr {round(10 * $row_height * $dbu)}]
set record [open [file join $build_dir scan_chains.txt] w]
dict for {root ports} $scan_chains {
  if {![dict exists $domains $root]} {
    fail "clock $root has chains but no scan flops"
  }
  set flops [lsort -integer -index 1 [dict get $domains $root]]
  set count [llength $ports]
  set size [expr {([llength $flops] + $count - 1) / $count}]
  set index 0
  foreach port $ports {
    set strip [lrange $flops [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    incr index
    set half [expr {[llength $strip] / 2}]
    set ordered {}
    foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] \
            direction {-increasing -decreasing} {
      set keyed {}
      foreach flop $part {
        lassign $flop inst x y
        set band [expr {$y / $band_height}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $inst $band $key]
      }
      set keyed [lsort -integer $direction -index 2 $keyed]
      lappend ordered {*}[lsort -integer $direction -index 1 $keyed]
    }

    # Flops fixed under their pins are kept from repair, and are freed only
    # while their scan pins are connected.
    set net [port_net "scan_in\[$port\]"]
    foreach flop $ordered {
      set inst [lindex $flop 0]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      [$inst findITerm SI] connect $net
      set net [output_net $inst]
      $inst setDoNotTouch $kept
    }
    free_output "scan_out\[$port\]"
    [[ord::get_db_block] findBTerm "scan_out\[$port\]"] connect $net
    puts "chain $port: clock $root, [llength $ordered] flops"
    puts $record "chain $port clock $root length [llength $ordered]"
    foreach flop $ordered {
      puts $record "  [[lindex $flop 0] getName]"
    }
  }
}
close $record

check_constraints 5_scan_stitch
check_supplies
save_checkpoint 5_scan_stitch
