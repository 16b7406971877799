# Flop 500 of chain 1 is left out of the chain: the flop after it reads the
# one before it, so the chain is one flop short of the stitcher's record.
read_db [file join build order_slice $::env(CASE_STAGE).odb]
set block [ord::get_db_block]

set stream [open build/order_slice/scan_chains.txt]
set flops {}
set chain ""
foreach line [split [read $stream] \n] {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    continue
  }
  if {$chain eq "1" && [regexp {^  (\S+)$} $line -> name]} {
    lappend flops $name
  }
}
close $stream

set before [$block findInst [lindex $flops 498]]
set after [$block findInst [lindex $flops 500]]
set scan_input [$after findITerm SI]
$scan_input disconnect
$scan_input connect [[$before findITerm QN] getNet]
write_db $::env(CASE_OUTPUT)
