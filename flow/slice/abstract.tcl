# Slice abstract for the top level: outline, pins and blockages

source [file dirname [info script]]/../common/openroad.tcl

read_views slow
read_db $build_dir/$::env(ABSTRACT_STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply pins at the top's joins
#
# The top joins every M5 strap from its M6 straps every 10.08 um, VSS from
# 2.52 um and VDD from 7.56 um in slice coordinates. Only those patches are
# pins. A drop analysis of the top feeds a block pin at the centre of each of
# its shapes, so a pin as long as the strap drew the whole slice current at
# mid-height, up to 7 um of 0.12 um M5 from a join, which put about 40 mV into
# the top's figure. The straps stay under the M5 blockage.
set join_pitch 10.08
set join_first {VSS 2.52 VDD 7.56}
set join_height 0.544
set slice_height [ord::dbu_to_microns [[$block getDieArea] dy]]

foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M5" && [$box yMax] - [$box yMin] > 10 * $dbu} {
        lappend straps [list [$box getTechLayer] [$box xMin] [$box xMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }

  set bpin [odb::dbBPin_create $bterm]
  set patches 0
  for {set y [dict get $join_first $net_name]} {$y + $join_height / 2 <= $slice_height} \
      {set y [expr {$y + $join_pitch}]} {
    set y0 [expr {round(($y - $join_height / 2) * $dbu)}]
    set y1 [expr {round(($y + $join_height / 2) * $dbu)}]
    foreach strap $straps {
      lassign $strap layer x0 x1
      odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
      incr patches
    }
  }
  $bpin setPlacementStatus FIRM
  puts "abstract: $net_name pins are $patches patches on [llength $straps] M5 straps"
}

write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
