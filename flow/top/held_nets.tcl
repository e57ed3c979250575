# H-tree nets held as special wiring while the routers run

# The tree nets are the ones on the H-tree's spacing rule. Holding a net
# copies each shape of its wire into special wiring and marks the net
# special, so that both routers see it as a fixed obstruction. Its own wire
# stays in the database, and releasing it removes the copy again.
proc tree_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "htree_spacing"} {
      lappend nets $net
    }
  }
  if {![llength $nets]} {
    error "held nets: no net on the rule htree_spacing; build the H-tree first"
  }
  return $nets
}

proc hold_tree_nets {} {
  set shapes 0
  set nets [tree_nets]
  foreach net $nets {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "held nets: [$net getName] has no wire"
    }
    set swire [odb::dbSWire_create $net FIXED]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    while {[$paths getNextPath $path]} {
      set path_shape [odb::dbWirePathShape]
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
          set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
          odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    $net setSpecial
  }
  puts "held nets: [llength $nets] H-tree nets held as special wiring, $shapes shapes"
}

# Shapes of a held net's copy: {layer name xMin yMin xMax yMax} for a wire,
# {via name x y} for a via at its centre
proc held_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lappend shapes [list via [[$box getTechVia] getName] \
          [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } else {
        lappend shapes [list layer [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# The pin of the net under a point, as the encoder call that joins the wire
# to it. Extraction leaves out a net whose wire is joined to none of its
# pins.
proc tree_terminal {net layer x y} {
  foreach iterm [$net getITerms] {
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [$box getTechLayer]
      }
    }
    if {$layer ni $layers} continue
    set rect [$iterm getBBox]
    if {$x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]} {
      return [list addITerm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $layer} continue
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          return [list addBTerm $bterm]
        }
      }
    }
  }
  return ""
}

# The net's wire drawn again from those shapes, each wire shape as a path
# along its long axis at the rule's width, each via on its own
proc redraw_tree_wire {net shapes} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set tech [ord::get_db_tech]
  set rule [$net getNonDefaultRule]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind name x y
      set via [$tech findVia $name]
      $encoder newPath [$via getBottomLayer] ROUTED
      $encoder addPoint $x $y
      set term [tree_terminal $net [$via getBottomLayer] $x $y]
      if {$term ne ""} {
        $encoder {*}$term
      }
      $encoder addTechVia $via
      continue
    }
    lassign $shape kind name x0 y0 x1 y1
    set layer [$tech findLayer $name]
    set layer_rule [expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule $layer]}]
    if {$layer_rule ne "NULL"} {
      $encoder newPath $layer ROUTED $layer_rule
    } else {
      $encoder newPath $layer ROUTED
    }
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    if {$x1 - $x0 >= $y1 - $y0} {
      set y [expr {($y0 + $y1) / 2}]
      $encoder addPoint [expr {$x0 + $width / 2}] $y
      $encoder addPoint [expr {$x1 - $width / 2}] $y
    } else {
      set x [expr {($x0 + $x1) / 2}]
      $encoder addPoint $x [expr {$y0 + $width / 2}]
      $encoder addPoint $x [expr {$y1 - $width / 2}]
    }
  }
  $encoder end
}

# The detailed router drops the ordinary wire of a special net, so each tree
# net's wire is drawn again from its held copy before the copy is removed
proc release_tree_nets {} {
  set nets [tree_nets]
  foreach net $nets {
    set shapes [held_shapes $net]
    if {![llength $shapes]} {
      error "held nets: [$net getName] has no held copy"
    }
    redraw_tree_wire $net $shapes
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm [$net getITerms] {
      $iterm clearSpecial
    }
  }
  puts "held nets: [llength $nets] H-tree nets released"
}
