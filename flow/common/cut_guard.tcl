# V1 corner guards at the clock gates

# The clock gates carry V1 cuts of their own inside their pins and
# obstructions. The kit's DRC deck asks 23 nm corner to corner between two
# V1 cuts with short M2 end caps (V1.S.2), while the technology LEF gives
# the router only the 18 nm edge spacing. The router therefore dropped a
# VIA12 on a gate's clock pin 18.4 nm from the corner of the gate's own cut,
# at three of the slice's cloned ROB gates (run slice_v1_corner). While the
# router runs, each corner of such a cut gets a 23 nm square of V1
# obstruction.
proc guard_gate_cuts {} {
  set block [ord::get_db_block]
  set v1 [[ord::get_db_tech] findLayer V1]
  set reach 23
  set guards {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    set transform [$inst getTransform]
    foreach box $boxes {
      if {[$box getTechLayer] ne $v1} continue
      set low [odb::new_Point [$box xMin] [$box yMin]]
      set high [odb::new_Point [$box xMax] [$box yMax]]
      $transform apply $low
      $transform apply $high
      set x0 [expr {min([$low getX], [$high getX])}]
      set x1 [expr {max([$low getX], [$high getX])}]
      set y0 [expr {min([$low getY], [$high getY])}]
      set y1 [expr {max([$low getY], [$high getY])}]
      foreach {x y dx dy} [list $x0 $y0 -1 -1 $x1 $y0 1 -1 $x0 $y1 -1 1 $x1 $y1 1 1] {
        set corner_x [expr {$x + $dx * $reach}]
        set corner_y [expr {$y + $dy * $reach}]
        lappend guards [odb::dbObstruction_create $block $v1 \
          [expr {min($x, $corner_x)}] [expr {min($y, $corner_y)}] \
          [expr {max($x, $corner_x)}] [expr {max($y, $corner_y)}]]
      }
    }
  }
  puts "cut guard: [llength $guards] V1 corner guards at the clock gates"
  return $guards
}

proc remove_gate_cut_guards {guards} {
  foreach guard $guards {
    odb::dbObstruction_destroy $guard
  }
  puts "cut guard: [llength $guards] V1 corner guards removed"
}
