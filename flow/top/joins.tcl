# Joins on every slice supply pin

# The slice's supply pins are M5 patches where the top's M6 straps cross its
# straps. Each patch must carry an M5-M6 via of its own net, and the largest
# step between joins along a strap, or from a slice edge to the nearest join,
# is reported against 25 um.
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
set patches 0
set missing {}
set slice_heights {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "hj_slice"} continue
  set box [$inst getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  foreach net_name {VDD VSS} {
    set columns {}
    foreach mpin [[$master findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M5"} continue
        if {[$inst getOrient] eq "MY"} {
          set x0 [expr {[$box xMin] + $width - [$shape xMax]}]
          set x1 [expr {[$box xMin] + $width - [$shape xMin]}]
        } else {
          set x0 [expr {[$box xMin] + [$shape xMin]}]
          set x1 [expr {[$box xMin] + [$shape xMax]}]
        }
        set y0 [expr {[$box yMin] + [$shape yMin]}]
        set y1 [expr {[$box yMin] + [$shape yMax]}]
        incr patches
        set joined ""
        foreach join [dict get $joins $net_name] {
          lassign $join x y
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set joined $y
            break
          }
        }
        if {$joined eq ""} {
          lappend missing [format "%s/%s at (%.3f, %.3f)" [$inst getName] $net_name \
            [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
          continue
        }
        dict lappend columns $x0 [expr {$joined - [$box yMin]}]
        dict lappend slice_heights [$inst getName] [list $net_name [expr {$joined - [$box yMin]}]]
      }
    }
    dict for {x heights} $columns {
      set heights [lsort -integer [concat 0 $heights $height]]
      for {set i 1} {$i < [llength $heights]} {incr i} {
        set worst [expr {max($worst, [lindex $heights $i] - [lindex $heights [expr {$i - 1}]])}]
      }
    }
  }
}
if {[llength $missing]} {
  error "joins: [llength $missing] of $patches slice supply patches have no join, first [lindex $missing 0]"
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
puts [format "joins: %d slice supply patches joined, largest step between joins %.2f um (at most 25)" \
  $patches [expr {$worst / double($dbu)}]]
