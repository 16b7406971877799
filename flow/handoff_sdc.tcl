source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir eco_common.tcl]

set mode    $::env(HANDOFF_MODE)
set corner  $::env(HANDOFF_CORNER)
set views   [file normalize $::env(HANDOFF_VIEWS)]
set reports [file normalize $::env(HANDOFF_REPORTS)]
file mkdir $reports $views

# ROUTED DESIGN AT ONE CORNER
# The session reads the DEF, its extraction and the corner's libraries alone,
# as sign-off times each corner. The SDC counts each clock's port budgets
# from the register clock pin nearest the mean arrival, which differs from
# corner to corner, so each corner's SDC is written apart.
suppress_msg 1212
read_signoff_libraries $corner [file join $reports liberty]
read_physical
read_def [file join $build_dir final.def]
set spef [file join $build_dir final.spef]
read_spef $spef

# CONSTRAINTS
# The SPEF is read again behind the constraints, as sign-off reads it.
set log [file join $reports ${mode}_${corner}_sdc_read.log]
log_begin $log
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
log_end
set stream [open $log]
set unmatched [regexp -all -line -inline {^.*(?:not found|does nothing|matches nothing|[Ee]rror).*$} [read $stream]]
close $stream
if {[llength $unmatched] > 0} {
  fail "the constraints do not read cleanly:\n[join $unmatched \n]"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_spef $spef

# STAND-ALONE SDC
# The writer names the corner's library in each set_driving_cell, which a
# timer with other libraries would not find, so the name is dropped.
set written [file join $reports ${level}_${mode}_$corner.sdc]
write_sdc -digits 4 $written
set stream [open $written]
set text [read $stream]
close $stream
regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
# The writer's date line is dropped, so that the same layout gives the same
# file.
if {[regsub -line {^# (Mon|Tue|Wed|Thu|Fri|Sat|Sun) [A-Z][a-z]{2} +[0-9]+ [0-9:]+ [0-9]{4}\n} $text {} text] != 1} {
  fail "the written SDC has no date line where one was expected"
}
set stream [open [file join $views ${level}_${mode}_$corner.sdc] w]
puts $stream "# $level, mode $mode, $corner corner, stepping $::env(HANDOFF_STEPPING): [join $::env(SDC_FILES) {, }]"
puts $stream "# Written on the routed netlist with propagated clocks. The reference pins were resolved at the $corner corner alone."
puts -nonewline $stream $text
close $stream

# SLACK FOR THE READ-BACK
# Timed as sign-off times a corner: on-chip variation, with recovery, removal
# and clock gating checks.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
# The worst slack of every check, as sign-off takes it.
proc worst_slack {side} {
  sta::time_sta_ui [sta::worst_slack_cmd $side]
}

set stream [open [file join $reports slack_${mode}_$corner.txt] w]
puts $stream [format "setup %.3f" [worst_slack max]]
puts $stream [format "hold %.3f" [worst_slack min]]
close $stream
