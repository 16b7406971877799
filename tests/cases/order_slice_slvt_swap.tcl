# Three cells in five move to their SLVT twins, against the share of 35%.
read_db [file join build order_slice $::env(CASE_STAGE).odb]
set block [ord::get_db_block]
set db [ord::get_db]

set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.+_ASAP7_75t_)(R|L)$} [$master getName] -> base]} {
    continue
  }
  incr count
  set twin [$db findMaster ${base}SL]
  if {$count % 5 < 3 && $twin ne "NULL" && ![string match TAPCELL* $base]} {
    $inst swapMaster $twin
  }
}
write_db $::env(CASE_OUTPUT)
