# Broken copy of a database: every RVT cell swapped for its SLVT twin, as setup repair by threshold alone would leave it
read_db $::env(IN_ODB)
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regsub {_R$} [[$inst getMaster] getName] _SL twin_name]} continue
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr count
}
puts "swap_to_slvt: $count cells now SLVT"
write_db $::env(OUT_ODB)
