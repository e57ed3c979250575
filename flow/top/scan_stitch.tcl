# Spine scan flops stitched by location into the top-level chains

# The RTL already threads chains 0 to 6 through the slices' own chains. The
# clk flops of the spine are cut into seven groups by height, and each group
# is put at the head of its chain, between scan_in and the first slice. The
# hclk flops at the north end form chain 7 alone. Within a group the chain
# snakes north and south in columns of 5 um.
set block [ord::get_db_block]
set column [ord::microns_to_dbu 5.0]

set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set group [$inst getGroup]
  if {$group ne "NULL" && [$group getName] eq "spine_north"} {
    lappend fabric_flops $flop
  } else {
    lappend core_flops $flop
  }
}

proc snake {flops} {
  upvar column column
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set bin [expr {$x / $column}]
    lappend keyed [list $bin [expr {($bin % 2) ? -$y : $y}] $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# The net behind a port's input buffer, or the port's own net
proc scan_input_net {port} {
  set net [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
      return [[[$load getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# Thread the flops in order from a net, and hand back the last output net
proc thread {start flops} {
  set previous $start
  foreach flop $flops {
    set inst [lindex $flop 0]
    set scan_pin [$inst findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  return $previous
}

# Chains 0 to 6: spine flops ahead of the slices
set core_flops [lsort -integer -index 2 $core_flops]
set count [llength $core_flops]
for {set chain 0} {$chain < 7} {incr chain} {
  set group [lrange $core_flops [expr {$chain * $count / 7}] [expr {($chain + 1) * $count / 7 - 1}]]
  set head [scan_input_net [$block findBTerm "scan_in\[$chain\]"]]
  set slice_pins [lmap iterm [$head getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach pin $slice_pins {
    $pin disconnect
  }
  set tail [thread $head [snake $group]]
  foreach pin $slice_pins {
    $pin connect $tail
  }
  puts "scan chain $chain: [llength $group] spine flops ahead of [llength $slice_pins] slice chain input"
}

# Chain 7: the hclk flops, from scan_in[7] to scan_out[7], which synthesis
# left tied low
set tail [thread [scan_input_net [$block findBTerm "scan_in\[7\]"]] [snake $fabric_flops]]
set out_net [[$block findBTerm "scan_out\[7\]"] getNet]
set driver ""
foreach iterm [$out_net getITerms] {
  if {[$iterm isOutputSignal]} { set driver $iterm }
}
set driver_inst [$driver getInst]
if {[string match BUF* [[$driver_inst getMaster] getName]]} {
  set input [$driver_inst findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $tail
} else {
  set tie_net $out_net
  $driver disconnect
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_driver_cell] scan_out_7_buffer]
  set box [[$block findBTerm "scan_out\[7\]"] getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMax] + [ord::microns_to_dbu 2.0]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $tail
  [$buffer findITerm Y] connect $out_net
}
foreach iterm [$tie_net getITerms] {
  set inst [$iterm getInst]
  if {[string match TIE* [[$inst getMaster] getName]] && [llength [$tie_net getITerms]] == 1 \
      && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
  }
}
puts "scan chain 7: [llength $fabric_flops] hclk flops"
