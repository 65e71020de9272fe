# copy of a database with every fifth logic cell removed
read_db $::env(ODB)
set seen 0
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [incr seen] % 5} continue
  odb::dbInst_destroy $inst
  incr removed
}
puts "$removed cells removed"
write_db $::env(OUT)
