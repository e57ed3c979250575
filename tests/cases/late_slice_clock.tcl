# Broken copy of a top with its H-tree: a chain of delay cells in front of u_slice7/clk, so that the slice's flops are the latest and its boundary paths fail
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set pin [[$block findInst u_slice7] findITerm clk]
set net [$pin getNet]
lassign [$pin getAvgXY] found x y
# The H-tree nets are dont_touch, which the copy has to lift to take the pin off
$net setDoNotTouch 0
$pin disconnect
for {set index 0} {$index < $::env(DELAY_CELLS)} {incr index} {
  set cell [odb::dbInst_create $block $master late_clock_$index]
  set cell_net [odb::dbNet_create $block late_clock_net_$index]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $cell_net
  set net $cell_net
}
$pin connect $net
write_db $::env(OUT_ODB)
