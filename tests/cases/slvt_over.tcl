# bad input for the SLVT share report: every cell that has an SLVT twin of the same footprint is moved to it
read_db $::env(FAULT_SOURCE)
set db [ord::get_db]
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr moved
}
write_db $::env(FAULT_DB)
puts "fault: $moved cells moved to SLVT in $::env(FAULT_DB)"
