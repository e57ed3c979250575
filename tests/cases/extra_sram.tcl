# Broken copy of a slice floorplan: a sixth fakeram_256x64, about 3 points of utilization over the target
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster fakeram_256x64]
set bank [odb::dbInst_create $block $master extra_bank]
lassign [[$block getCoreArea] ll] x y
$bank setLocation $x $y
$bank setPlacementStatus PLACED
write_db $::env(OUT_ODB)
