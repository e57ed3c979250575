# Insertion delay, skew and slack from the flat timing summaries: tclsh flat.tcl insertion|skew|setup|hold DIR SESSION...

source [file dirname [info script]]/verdict.tcl

set measure [lindex $argv 0]
set directory [lindex $argv 1]
set sessions [lrange $argv 2 end]
set targets {
  insertion {hj_gather_insertion_delay 590.0 "at most 590 ps"}
  skew {hj_gather_skew 100.0 "at most 100 ps"}
  setup {hj_flat_setup 0.0 "WNS at least 0 ps"}
  hold {hj_flat_hold 0.0 "WNS at least 0 ps"}
}
if {![dict exists $targets $measure] || ![llength $sessions]} {
  puts stderr "usage: flat.tcl insertion|skew|setup|hold DIR SESSION..."
  exit 2
}
lassign [dict get $targets $measure] key limit limit_text

# Clock figures are judged at SS in the functional mode
if {$measure in {insertion skew}} {
  if {"func_slow" ni $sessions} {
    unmeasured $key $limit_text "no func_slow session among $sessions"
  }
  set sessions func_slow
}

set figures {}
foreach session $sessions {
  set file $directory/$session/summary.txt
  if {![file readable $file]} {
    unmeasured $key $limit_text "no flat timing summary $file"
  }
  set channel [open $file]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {![regexp {^(\S+) (.*)$} $line -> name text]} {
      unmeasured $key $limit_text "unreadable line in $file: $line"
    }
    dict set figures $session $name $text
  }
  close $channel
}
proc value {session name} {
  global figures key limit_text
  if {![dict exists $figures $session $name]} {
    unmeasured $key $limit_text "no $name in the $session summary"
  }
  return [dict get $figures $session $name]
}

# Sessions without parasitics or on placement estimates are development
# runs. A miss there is real, but a pass proves nothing.
set estimates [lmap session $sessions {
  expr {[value $session parasitics] eq "spef" && [value $session inputs] eq "routed" ? [continue] : $session}
}]
foreach session $sessions {
  if {[value $session unannotated_loads] > 0} {
    unmeasured $key $limit_text "[value $session unannotated_loads] loaded nets without parasitics in $session"
  }
}
proc judge {pass figure detail} {
  global key limit_text estimates
  if {![llength $estimates]} {
    verdict $key $pass $figure $limit_text $detail
  }
  if {$pass} {
    unmeasured $key $limit_text "development run ([join $estimates {, }]) within the limit at $figure"
  }
  verdict $key 0 $figure $limit_text "development run ([join $estimates {, }]), $detail"
}

if {$measure in {insertion skew} && [value func_slow clock_unreached] > 0} {
  unmeasured $key $limit_text "[value func_slow clock_unreached] registers without a clk arrival in func_slow"
}

switch $measure {
  insertion {
    set insertion [value func_slow clock_insertion]
    set detail [format "late at SS from the clk port, spine flops up to %s ps, slice flops up to %s ps, latest %s" \
      [value func_slow clock_spine_max] [value func_slow clock_slice_max] [value func_slow clock_latest_flop]]
    if {[dict exists $figures func_slow clock_sram_min]} {
      append detail [format ", SRAM clock pins %s to %s ps (not counted)" \
        [value func_slow clock_sram_min] [value func_slow clock_sram_max]]
    }
    judge [expr {$insertion <= $limit}] "$insertion ps" $detail
  }
  skew {
    set skew [value func_slow clock_skew]
    set detail [format "late at SS over %s flops, %s to %s ps, spine %s to %s ps, slice %s to %s ps" \
      [value func_slow clock_flops_count] [value func_slow clock_flops_min] [value func_slow clock_flops_max] \
      [value func_slow clock_spine_min] [value func_slow clock_spine_max] \
      [value func_slow clock_slice_min] [value func_slow clock_slice_max]]
    judge [expr {$skew <= $limit}] "$skew ps" $detail
  }
  setup - hold {
    set worst ""
    set parts {}
    foreach session $sessions {
      set wns [value $session ${measure}_wns]
      lappend parts [format "%s %s (TNS %s, boundary %s)" $session $wns \
        [value $session ${measure}_tns] [value $session boundary_${measure}_wns]]
      if {$worst eq "" || $wns < [lindex $worst 1]} {
        set worst [list $session $wns]
      }
    }
    lassign $worst session wns
    set detail [format "%s; worst %s to %s" [join $parts {, }] \
      [value $session ${measure}_worst_from] [value $session ${measure}_worst_to]]
    judge [expr {$wns >= $limit}] "$wns ps" $detail
  }
}
