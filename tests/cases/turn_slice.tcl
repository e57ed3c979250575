# Broken copy of a placed top: u_slice1 turned R0, its pins facing the die edge
read_db $::env(IN_ODB)
set slice [[ord::get_db_block] findInst u_slice1]
$slice setPlacementStatus PLACED
$slice setOrient R0
$slice setPlacementStatus FIRM
write_db $::env(OUT_ODB)
