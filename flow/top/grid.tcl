# Supply strap geometry, shared by the pin placement and the power grid (um)

# Slice joins: horizontal M6 straps over the whole die. Each slice M5 strap is
# crossed by a strap of its own net every 10.08 um, which keeps the drop
# along the slice's M5 small. The pair pitch is 20 of these, so the joins sit
# at the same slice heights in every slice (VSS at 2.52 + 10.08 k, VDD 5.04
# um above), and the slice's sign-off configuration lists those points.
set m6_width 0.544
set m6_pitch 10.08
set m6_offset 4.824
set m6_gap 5.04

# Vertical M7 straps from the M6 joins up to the mesh. At 21.6 um the west
# end of the spine's register band dropped 14 mV on VSS.
set m7_width 0.544
set m7_pitch 10.8
set m7_offset 3.0
set m7_gap 5.4

# Mesh fed from the bumps. M8 carries no signal, so its straps stand as close
# as those on M9. The bumps are 16 um pads centred at x = 22 + 50 k, and the
# M9 straps are offset so that every pad covers two straps of its own net.
# With the straps centred under the pads, a VSS pad covered one and the
# mean VSS drop was twice that of VDD.
set m8_width 1.6
set m8_pitch 10.0
set m8_offset 2.0
set m8_gap 5.0
set m9_width 1.6
set m9_pitch 10.0
set m9_offset 4.5
set m9_gap 5.0

# Spine rails and straps. The register band draws up to 5 W/mm2 near the
# read port registers, so the straps are wider than a slice's.
set m5_width 0.312
set m5_pitch 5.4
set m5_offset 0.3
set m5_gap 2.7

# Centre lines of the straps of one layer between lo and hi, both nets.
# pdngen puts the first strap's centre line at the offset.
proc strap_centres {pitch offset gap lo hi} {
  set centres {}
  for {set start [expr {$lo + $offset}]} {$start < $hi} {set start [expr {$start + $pitch}]} {
    foreach shift [list 0 $gap] {
      set centre [expr {$start + $shift}]
      if {$centre < $hi} { lappend centres $centre }
    }
  }
  return $centres
}
