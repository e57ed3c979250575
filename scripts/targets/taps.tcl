# Spread of the H-tree tap arrivals, from the tap report: tclsh taps.tcl TAP_REPORT

source [file dirname [info script]]/verdict.tcl

set key hj_gather_tap_spread
set spread_limit 20.0
set limit [format "at most %.0f ps" $spread_limit]
set report [lindex $argv 0]
if {$report eq "" || ![file readable $report]} {
  unmeasured $key $limit "no tap report $report"
}
set channel [open $report]
set lines [split [read $channel] "\n"]
close $channel

# Nine tap rows, then the spread at SS and FF
set taps 0
set spreads {}
foreach line $lines {
  if {[regexp {^\S+/\S+ +([0-9.]+|missing) +([0-9.]+|missing)$} $line]} {
    incr taps
  }
  if {[regexp {^spread +(\S+) +(\S+) +limit} $line -> slow fast]} {
    set spreads [list $slow $fast]
  }
}
if {$taps != 9} {
  unmeasured $key $limit "$taps tap rows instead of nine in $report"
}
if {![llength $spreads] || "missing" in $spreads} {
  unmeasured $key $limit "no spread at both corners in $report"
}
lassign $spreads slow fast
set worst [expr {max($slow, $fast)}]
verdict $key [expr {$worst <= $spread_limit}] [format "%.1f ps" $worst] $limit \
  "SS $slow ps, FF $fast ps, nominal arrivals from $report"
