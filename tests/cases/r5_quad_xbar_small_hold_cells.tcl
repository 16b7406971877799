# The top's HB2 and HB3 hold cells shrink to HB1, as if an ECO had traded their
# delay for area. The wires are unchanged, so the base's parasitics still fit.
set views  [file normalize $::env(CASE_VIEWS)]
set output [file normalize $::env(CASE_OUTPUT)]

set netlist [file join $views quad_xbar layout final.v]
set stream [open $netlist]
set text [read $stream]
close $stream

set swapped [regsub -all -line {^(\s*)HB[23]xp67(_ASAP7_75t_\w+\s+hold\d+\s)} $text {\1HB1xp67\2} text]
if {$swapped == 0} {
  puts "FAIL: $netlist has no HB2 or HB3 hold cells"
  exit 1
}

file mkdir [file join $output quad_xbar layout]
set stream [open [file join $output quad_xbar layout final.v] w]
puts -nonewline $stream $text
close $stream
file link -symbolic [file join $output quad_xbar parasitics] [file join $views quad_xbar parasitics]
puts "$swapped hold cells swapped to HB1"
