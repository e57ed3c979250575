# H-tree tap arrivals, one corner a session, then the verdict over both

set spread_limit 20.0
set insertion_budget 300.0
set report_dir $::env(REPORT_DIR)
set corners {slow fast}
set corner_names {slow SS fast FF}

proc tap_file {corner} {
  return $::report_dir/taps_$corner.txt
}

# Verdict
# Run without CORNER, after one session per corner has written its taps.
if {![info exists ::env(CORNER)]} {
  set arrivals {}
  set taps {}
  foreach corner $corners {
    if {![file exists [tap_file $corner]]} {
      puts "tap report: no arrivals at the $corner corner"
      puts "tap report: FAIL"
      exit 1
    }
    set channel [open [tap_file $corner]]
    foreach line [split [string trim [read $channel]] "\n"] {
      lassign $line tap arrival
      dict set arrivals $corner $tap $arrival
      if {$tap ni $taps} {
        lappend taps $tap
      }
    }
    close $channel
  }
  set lines {}
  lappend lines [format "%-22s %10s %10s" tap "SS (ps)" "FF (ps)"]
  foreach tap $taps {
    set row [format "%-22s" $tap]
    foreach corner $corners {
      if {[dict exists $arrivals $corner $tap]} {
        append row [format " %10.1f" [dict get $arrivals $corner $tap]]
      } else {
        append row [format " %10s" missing]
      }
    }
    lappend lines $row
  }
  # The spread is the specification's limit and decides the verdict. The
  # insertion budget is only its share of the latency limit, so it is
  # printed against the budget without failing the stage.
  set failures {}
  if {[llength $taps] != 9} {
    lappend failures "[llength $taps] taps instead of nine"
  }
  set spreads {}
  set insertions {}
  foreach corner $corners {
    set values [dict values [dict get $arrivals $corner]]
    if {[llength $values] != [llength $taps]} {
      lappend failures "a tap is missing at the $corner corner"
      lappend spreads ""
      lappend insertions ""
      continue
    }
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    lappend spreads $spread
    lappend insertions [tcl::mathfunc::max {*}$values]
    if {$spread > $spread_limit} {
      lappend failures [format "spread %.1f ps at %s over %.0f ps" $spread [dict get $corner_names $corner] $spread_limit]
    }
  }
  proc figure {value} {
    if {$value eq ""} {
      return [format %10s missing]
    }
    return [format %10.1f $value]
  }
  lappend lines [format "%-22s %s %s   limit %.0f" spread [figure [lindex $spreads 0]] \
    [figure [lindex $spreads 1]] $spread_limit]
  set budget_note [expr {[lindex $insertions 0] ne "" && [lindex $insertions 0] <= $insertion_budget ? "within budget" : "over budget"}]
  lappend lines [format "%-22s %s %s   budget %.0f, %s" insertion [figure [lindex $insertions 0]] \
    [figure [lindex $insertions 1]] $insertion_budget $budget_note]
  if {[llength $failures]} {
    lappend lines "verdict: FAIL ([join $failures {, }])"
  } else {
    lappend lines "verdict: PASS"
  }
  set channel [open $report_dir/tap_report.txt w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
  exit [expr {[llength $failures] ? 1 : 0}]
}

# One corner
source [file dirname [info script]]/../top/setup.tcl
set corner $::env(CORNER)
read_views $corner
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# Arrivals are nominal, so the derate comes off
unset_timing_derate

# Every routed tree net must be in the tree's parasitics
set spef_nets {}
# A routed SPEF names its nets through its name map
set channel [open $::env(IN_SPEF)]
set name_map {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\*[0-9]+) (\S+)$} $line -> index mapped]} {
    dict set name_map $index $mapped
  }
  if {[regexp {^\*D_NET (\S+)} $line -> name]} {
    if {[dict exists $name_map $name]} {
      set name [dict get $name_map $name]
    }
    lappend spef_nets $name
  }
}
close $channel
# Tree nets carry the tree's spacing rule, which also tells them apart from
# the spine's own clock nets in a routed top
set tree_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {[$net getWire] ne "NULL" && $rule ne "NULL" && [$rule getName] eq "htree_spacing"} {
    lappend tree_nets [$net getName]
    if {[$net getName] ni $spef_nets} {
      error "tap report: [$net getName] is routed but not in $::env(IN_SPEF)"
    }
  }
}
if {[llength $tree_nets] == 0} {
  error "tap report: no routed clock net in $::env(IN_ODB)"
}
read_spef $::env(IN_SPEF)

# Nothing but tree cells and the nine taps may hang on the tree
set spine_net [$block findNet clk_spine]
if {$spine_net eq "NULL"} {
  error "tap report: no net clk_spine"
}
foreach name $tree_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      if {![string match u_slice* [$inst getName]] || [[$iterm getMTerm] getName] ne "clk"} {
        error "tap report: [$inst getName]/[[$iterm getMTerm] getName] hangs on $name"
      }
      continue
    }
    set output_net ""
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal]} {
        set output_net [$other getNet]
      }
    }
    if {$output_net eq "" || $output_net eq "NULL" || \
        ([$output_net getName] ni $tree_nets && $output_net ne $spine_net)} {
      error "tap report: [$inst getName] hangs on $name and drives no tree net"
    }
  }
}

# Taps
# The slice taps are the slices' clk pins. The spine tap is the input of
# the cell that drives clk_spine, the net of the spine's clock sinks.
set taps {}
for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_slice$index]
  if {$inst eq "NULL" || [$inst findITerm clk] eq "NULL"} {
    error "tap report: no u_slice$index/clk"
  }
  lappend taps u_slice$index/clk
}
set spine_driver ""
foreach iterm [$spine_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set spine_driver [$iterm getInst]
  }
}
if {$spine_driver eq ""} {
  error "tap report: the spine's clock net [$spine_net getName] has no driving cell"
}
foreach iterm [$spine_driver getITerms] {
  if {[$iterm isInputSignal]} {
    lappend taps [$spine_driver getName]/[[$iterm getMTerm] getName]
  }
}

# Arrival from the clk port. Note that the delay of the SDC's driving cell
# falls after the port, so it is counted in every tap.
set port_arrival [get_property [sta::find_pin clk] arrival_max_rise]
set channel [open [tap_file $corner] w]
foreach tap $taps {
  set arrival [expr {[get_property [get_pins $tap] arrival_max_rise] - $port_arrival}]
  puts $channel [format "%s %.2f" $tap $arrival]
  puts [format "tap report: %-22s %7.1f ps at %s" $tap $arrival $corner]
}
close $channel
report_clock_latency -clock clk > $report_dir/latency_$corner.txt
