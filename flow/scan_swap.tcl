source [file join [file dirname [info script]] common.tcl]

load_checkpoint 2_pdn 3_scan_swap
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  fail "scan_en is missing or drives nothing"
}
set scan_enable [$scan_enable_port getNet]

# FLOP SWAP
# ASAP7 has a scan twin only for the QN flops, so chains invert at every
# stage. The scan flop has two more pins, so each flop is rebuilt under its
# own name rather than swapped in place. Synchronizer stages are left as they are.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    continue
  }
  if {[is_scan_excluded [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    fail "no scan flop for $master"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

set other_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]] &&
      [lsearch -exact $kept [$inst getName]] < 0} {
    puts "not scanned: [$inst getName] ([[$inst getMaster] getName])"
    incr other_flops
  }
}
puts "scan swap: $swapped flops swapped, [llength $kept] synchronizer flops kept, $other_flops other registers"
foreach name $kept {
  puts "  kept [string map {\\ {}} $name]"
}

global_connect
check_supplies
save_checkpoint 3_scan_swap
