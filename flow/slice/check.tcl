# Gate on the placed slice: constraints, macros and supplies

set failures {}

# Every SDC command matched what it names
foreach line [split $sdc_messages "\n"] {
  if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
    lappend failures "sdc: [string trim $line]"
  }
}

# Every endpoint is constrained and every register clocked
tee -variable setup_report -quiet {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
foreach line [split $setup_report "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "timing: [string trim $line]"
  }
}

# Macros are fixed, inside the core, on the grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  if {[$box xMin] % 54 || [$box yMin] % 270} {
    lappend failures "macro: $name is off the site and row grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Every supply pin is on its net, and each net is one connected grid. Cells
# are not on rows yet, so the grid check covers the fixed instances.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply: $net grid: $message"
  }
}

# Utilization of the core, macros and taps included
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# At most ten lines of each kind
if {[llength $failures]} {
  set shown {}
  foreach failure $failures {
    set kind [lindex [split $failure :] 0]
    dict incr shown $kind
    if {[dict get $shown $kind] <= 10} {
      puts "CHECK FAIL $failure"
    }
  }
  dict for {kind count} $shown {
    puts "CHECK FAIL $kind: $count in all"
  }
  error "[llength $failures] placement checks failed"
}
puts "CHECK PASS constraints, macros and supplies"
