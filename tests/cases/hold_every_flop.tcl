# Broken copy of a slice: a hold buffer in front of every flop's data input, as a runaway hold repair would leave it
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set count 0
foreach inst [$block getInsts] {
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
  set net [$data getNet]
  set buffer [odb::dbInst_create $block $master hold[expr {900000 + $count}]]
  if {$buffer eq "NULL"} {
    error "hold_every_flop: hold[expr {900000 + $count}] exists already"
  }
  set buffer_net [odb::dbNet_create $block hold_every_flop_net_$count]
  $data disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  $data connect $buffer_net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  incr count
}
puts "hold_every_flop: $count hold buffers added"
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(OUT_NETLIST)
