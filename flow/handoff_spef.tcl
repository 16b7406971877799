source [file join [file dirname [info script]] common.tcl]

read_db [file join $build_dir final.odb]

# VIA RESISTANCE
# The kit's LEF gives the cut layers no resistance, so each takes the per-cut
# figure that setRC.tcl gives the timer (kOhm there, ohms in the database), as
# the sign-off extraction does.
set stream [open [file join $platform setRC.tcl]]
set cuts [regexp -all -line -inline {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $stream]]
close $stream
if {[llength $cuts] == 0} {
  fail "no via resistance in $platform/setRC.tcl"
}
set tech [ord::get_db_tech]
foreach {line name kohm} $cuts {
  set cut [$tech findLayer $name]
  if {$cut eq "NULL" || [$cut getType] ne "CUT"} {
    fail "$name in setRC.tcl is no cut layer of the technology"
  }
  $cut setResistance [expr {$kohm * 1000.0}]
  puts [format "via resistance %s %.1f ohm" $name [$cut getResistance]]
}

# EXTRACTION
# The kit has one set of extraction rules, so every corner's file carries the
# same parasitics.
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef $::env(HANDOFF_SPEF)
