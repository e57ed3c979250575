# Spacing of the M6 joins along every slice M5 supply strap

# For each strap of each slice, the M5-M6 vias of its own net that land on
# it are sorted by height, and the largest step between neighbours, or from
# a strap end to its nearest join, is reported against 25 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set joins {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      if {[[$via getBottomLayer] getName] ne "M5" || [[$via getTopLayer] getName] ne "M6"} continue
      dict lappend joins $net_name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}

set worst 0
set straps 0
set slice_heights {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "hj_slice"} continue
  set box [$inst getBBox]
  set width [$master getWidth]
  foreach net_name {VDD VSS} {
    foreach mpin [[$master findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M5" || [$shape yMax] - [$shape yMin] < 10 * $dbu} continue
        if {[$inst getOrient] eq "MY"} {
          set x0 [expr {[$box xMin] + $width - [$shape xMax]}]
          set x1 [expr {[$box xMin] + $width - [$shape xMin]}]
        } else {
          set x0 [expr {[$box xMin] + [$shape xMin]}]
          set x1 [expr {[$box xMin] + [$shape xMax]}]
        }
        set y0 [expr {[$box yMin] + [$shape yMin]}]
        set y1 [expr {[$box yMin] + [$shape yMax]}]
        set heights [list $y0 $y1]
        foreach join [dict get $joins $net_name] {
          lassign $join x y
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { lappend heights $y }
        }
        set heights [lsort -integer $heights]
        foreach height [lrange $heights 1 end-1] {
          dict lappend slice_heights [$inst getName] [list $net_name [expr {$height - [$box yMin]}]]
        }
        for {set i 1} {$i < [llength $heights]} {incr i} {
          set worst [expr {max($worst, [lindex $heights $i] - [lindex $heights [expr {$i - 1}]])}]
        }
        incr straps
      }
    }
  }
}
# The slice's sign-off configuration lists one set of join points, so every
# slice must see its joins at the same heights
set first_heights ""
dict for {name heights} $slice_heights {
  set heights [lsort -unique $heights]
  if {$first_heights eq ""} {
    set first_heights $heights
    set first_name $name
  } elseif {$heights ne $first_heights} {
    error "joins: $name has its joins at other heights than $first_name"
  }
}
foreach net_name {VDD VSS} {
  set rows [lsort -real -unique [lmap entry $first_heights {expr {[lindex $entry 0] eq $net_name ? [lindex $entry 1] / double($dbu) : [continue]}}]]
  puts "joins: $net_name joins at slice heights [join [lmap y $rows {format %.2f $y}] {, }] um"
}
puts [format "joins: %d slice straps, largest step between joins %.2f um (at most 25)" $straps [expr {$worst / double($dbu)}]]
