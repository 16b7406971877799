# The register behind out_valid loses its D input, as if its reset and load
# logic were missing, so it never leaves the unknown state.
read_db [file join build order_slice $::env(CASE_STAGE).odb]
set block [ord::get_db_block]

set net [[$block findBTerm out_valid] getNet]
while {1} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[$driver findITerm CLK] ne "NULL"} {
    break
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
    }
  }
}
puts "out_valid comes from [$driver getName]"
set data [$driver findITerm D]
$data disconnect
$data connect [odb::dbNet_create $block out_valid_undriven]
write_db $::env(CASE_OUTPUT)
