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

proc release_tree_nets {} {
  set nets [tree_nets]
  foreach net $nets {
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
