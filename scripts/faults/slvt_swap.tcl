# copy of a database with every third RVT or LVT cell swapped to its SLVT twin
read_db $::env(ODB)
set db [ord::get_db]
set seen 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {![regsub {_ASAP7_75t_[RL]$} [$master getName] {_ASAP7_75t_SL} name]} continue
  set twin [$db findMaster $name]
  if {$twin eq "NULL" || [incr seen] % 3} continue
  $inst swapMaster $twin
  incr swapped
}
puts "$swapped cells swapped to SLVT"
write_db $::env(OUT)
