# Mux-D scan flops in place of the spine's synthesized flops

# Each DFFHQN becomes the SDFH of its own drive and flavour, with the same
# inverted output. Synchronizer stages stay as they are, and so do the
# flops with an asynchronous set or reset, which have no scan twin. Until
# the chains are stitched the scan input loops back to the flop's own output.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en net"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive suffix]} continue
  set name [$inst getName]
  if {[string match *sync.stage* $name]} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$suffix] $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan swap: $swapped flops replaced by SDFH, $kept synchronizer stages kept"
