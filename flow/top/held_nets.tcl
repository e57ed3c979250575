# H-tree nets held as special wiring while the routers run

# The tree nets are the ones on the H-tree's spacing rule. Holding a net
# copies each shape of its wire into special wiring and marks the net
# special, so that both routers see it as a fixed obstruction. Releasing it
# removes the copy again.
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

# Opcodes of the wire decoder
set wire_ops {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE}

# A net's wire as a list of encoder steps, with its junctions and pin
# references, so that it can be written again exactly as it was
proc wire_steps {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set steps {}
  while 1 {
    set op [lindex $::wire_ops [$decoder next]]
    switch $op {
      END_DECODE { break }
      PATH { lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
      JUNCTION {
        lappend steps [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      RULE { lset steps end [linsert [lindex $steps end] end [[[$decoder getRule] getNonDefaultRule] getName]] }
      POINT { lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
      POINT_EXT { lappend steps [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      TECH_VIA { lappend steps [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]] }
      VIA { lappend steps [list via [$decoder getJunctionId] [[$decoder getVia] getName]] }
      ITERM { lappend steps [list iterm [$decoder getITerm]] }
      BTERM { lappend steps [list bterm [$decoder getBTerm]] }
      default { error "held nets: [$net getName] has a wire step $op that cannot be kept" }
    }
  }
  return $steps
}

proc write_steps {net steps} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set junctions {}
  set places {}
  set place ""
  set skip ""
  set layer ""
  set last_junction ""
  set path_ruled 0
  foreach step $steps {
    set args [lassign $step kind]
    # A path from a junction starts with the junction's own point, which the
    # encoder puts in by itself
    if {$skip ne ""} {
      lassign $skip start_junction start_place
      set skip ""
      if {$kind in {point point_ext} && [lrange $args 1 2] eq $start_place} {
        dict set junctions [lindex $args 0] $start_junction
        dict set places [lindex $args 0] $start_place
        set last_junction $start_junction
        continue
      }
    }
    # A via from M6 or M7 down to a layer that the rule does not cover
    # starts a plain path at the last point, as the H-tree script draws it
    if {$kind in {tech_via via} && $path_ruled} {
      set via [expr {$kind eq "tech_via" ? [$tech findVia [lindex $args 1]] : [$block findVia [lindex $args 1]]}]
      set landing [expr {[[$via getBottomLayer] getName] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
      if {[$rule getLayerRule $landing] eq "NULL"} {
        $encoder newPath $last_junction ROUTED
        set path_ruled 0
      }
    }
    switch $kind {
      path - junction {
        if {$kind eq "path"} {
          lassign $args layer_name wire_type rule_name
          set start [$tech findLayer $layer_name]
        } else {
          lassign $args old_junction layer_name wire_type rule_name
          set start [dict get $junctions $old_junction]
          set place [dict get $places $old_junction]
          set skip [list $start $place]
          set last_junction $start
        }
        set layer $layer_name
        set path_ruled 0
        if {$rule_name ne ""} {
          set rule [$block findNonDefaultRule $rule_name]
          set layer_rule [$rule getLayerRule [$tech findLayer $layer_name]]
          if {$layer_rule ne "NULL"} {
            $encoder newPath $start $wire_type $layer_rule
            set path_ruled 1
          } else {
            $encoder newPath $start $wire_type
          }
        } else {
          $encoder newPath $start $wire_type
        }
      }
      point - point_ext {
        set place [lrange $args 1 2]
        dict set places [lindex $args 0] $place
        set last_junction [$encoder addPoint {*}[lrange $args 1 end]]
        dict set junctions [lindex $args 0] $last_junction
      }
      tech_via - via {
        set via [expr {$kind eq "tech_via" ? [$tech findVia [lindex $args 1]] : [$block findVia [lindex $args 1]]}]
        set layer [expr {[[$via getBottomLayer] getName] eq $layer ? [[$via getTopLayer] getName] : [[$via getBottomLayer] getName]}]
        dict set places [lindex $args 0] $place
        set last_junction [expr {$kind eq "tech_via" ? [$encoder addTechVia $via] : [$encoder addVia $via]}]
        dict set junctions [lindex $args 0] $last_junction
      }
      iterm { $encoder addITerm [lindex $args 0] }
      bterm { $encoder addBTerm [lindex $args 0] }
    }
  }
  $encoder end
}

# Keep-out boxes around a held net's M6 and M7 wires
# The routers keep only the default spacing to special wiring, so the free
# track on each side that the tree's rule asks for was lost, and the routed
# root net carried 13.7 of its 52.2 fF as coupling to bus wires (run
# clock_routed_estimate). An obstruction one pitch wider on each side holds
# those tracks free while the nets are held.
#
# The via stacks down to the tree buffers get the same boxes on M3 to M5.
# The detailed router left an M3 wire 13 nm from the corner of a held VIA23
# at the south half buffer, a corner spacing marker that sign-off found and
# the router did not (run top_rebuild_4).
proc keep_out_boxes {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          if {[$layer getName] ni {M3 M4 M5}} continue
          set pitch [$layer getPitch]
          lappend boxes [list $layer [expr {[$box xMin] - $pitch}] [expr {[$box yMin] - $pitch}] \
            [expr {[$box xMax] + $pitch}] [expr {[$box yMax] + $pitch}]]
        }
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] ni {M6 M7}} continue
      set pitch [$layer getPitch]
      lappend boxes [list $layer [expr {[$box xMin] - $pitch}] [expr {[$box yMin] - $pitch}] \
        [expr {[$box xMax] + $pitch}] [expr {[$box yMax] + $pitch}]]
    }
  }
  return $boxes
}

# Holding also keeps each wire's steps in memory, because the detailed
# router drops the ordinary wire of a special net
proc hold_tree_nets {} {
  set shapes 0
  set keep_outs 0
  set nets [tree_nets]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "held nets: [$net getName] has no wire"
    }
    dict set ::held_wires [$net getName] [wire_steps $net]
    if {[$net isSpecial]} continue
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
    foreach box [keep_out_boxes $net] {
      odb::dbObstruction_create [ord::get_db_block] {*}$box
      incr keep_outs
    }
  }
  puts "held nets: [llength $nets] H-tree nets held as special wiring, $shapes shapes, $keep_outs keep-out boxes"
}

# Each tree net's wire is written again from its kept steps, with its
# junctions and pin references, before its copy is removed. Extraction
# follows a wire from its pins along its junctions, so a wire drawn again
# shape by shape loses every segment that it cannot reach that way.
proc release_tree_nets {} {
  set nets [tree_nets]
  foreach net $nets {
    if {![dict exists $::held_wires [$net getName]]} {
      error "held nets: no kept wire for [$net getName]"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    write_steps $net [dict get $::held_wires [$net getName]]
    foreach box [keep_out_boxes $net] {
      set keep_out([join [lmap value $box {expr {[string is integer $value] ? $value : [$value getName]}}]]) 1
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm [$net getITerms] {
      $iterm clearSpecial
    }
  }
  set removed 0
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    set key [join [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    if {[info exists keep_out($key)]} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  puts "held nets: [llength $nets] H-tree nets released, $removed keep-out boxes removed"
}
