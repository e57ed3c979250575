# Broken copy of a placed top: pair 0 moved 4 um north, which widens the channel to pair 1 to about 15.5 um
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set step [expr {4 * [$block getDbUnitsPerMicron]}]
foreach name {u_slice0 u_slice1} {
  set slice [$block findInst $name]
  lassign [$slice getLocation] x y
  $slice setPlacementStatus PLACED
  $slice setLocation $x [expr {$y + $step}]
  $slice setPlacementStatus FIRM
}
write_db $::env(OUT_ODB)
