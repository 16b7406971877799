source [file join [file dirname [info script]] common.tcl]

set mode    $::env(HANDOFF_MODE)
set views   [file normalize $::env(HANDOFF_VIEWS)]
set reports [file normalize $::env(HANDOFF_REPORTS)]
file mkdir $reports

# ROUTED DESIGN AT THE FAST CORNER
# The SDC counts each clock's port budgets from the register clock pin nearest
# the mean arrival, and it is resolved here at the fast corner alone, where
# hold binds. The top has no register near its mean, because its output stage
# runs late, so a pin resolved at several corners at once would sit up to
# 6 ps off sign-off's at the fast corner.
read_libraries fast
read_db [file join $build_dir final.odb]
read_spef [file join $views ${level}_fast.spef]

# CONSTRAINTS
# The constraint log goes to the report folder.
set ::clock_tree_built 1
read_constraints [file join $reports $mode]
set_propagated_clock [all_clocks]

# STAND-ALONE SDC
# The writer names the fast library in each set_driving_cell, which a timer
# loaded at another corner would not find, so the name is dropped.
set written [file join $reports ${level}_$mode.sdc]
write_sdc -digits 4 $written
set stream [open $written]
set text [read $stream]
close $stream
regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
set stream [open [file join $views ${level}_$mode.sdc] w]
puts $stream "# $level, mode $mode, stepping $::env(HANDOFF_STEPPING): [join $::env(SDC_FILES) {, }]"
puts $stream "# Written on the routed netlist with propagated clocks. The reference pins were resolved at the fast corner."
puts -nonewline $stream $text
close $stream

# SLACK FOR THE READ-BACK
proc worst_slack {side} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set stream [open [file join $reports slack_$mode.txt] w]
puts $stream [format "setup fast %.2f" [worst_slack max]]
puts $stream [format "hold fast %.2f" [worst_slack min]]
close $stream
