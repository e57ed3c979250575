# Slice utilization or top channels, from the floorplan check's log: tclsh floorplan.tcl utilization|channels LOG

source [file dirname [info script]]/verdict.tcl

lassign $argv measure log
set utilization_target 53.0
set utilization_tolerance 1.0
set channel_limit 12.0

switch $measure {
  utilization {
    set key hj_slice_utilization
    set limit [format "%.0f +/- %.0f%%" $utilization_target $utilization_tolerance]
  }
  channels {
    set key hj_gather_channels
    set limit [format "at most %.0f um" $channel_limit]
  }
  default {
    puts stderr "usage: floorplan.tcl utilization|channels LOG"
    exit 2
  }
}
if {![file readable $log]} {
  unmeasured $key $limit "no floorplan check log $log"
}
set channel [open $log]
set text [read $channel]
close $channel

# The check gives the core share with macros and taps, and the width of
# every channel between slices and between a slice and the spine rows.
switch $measure {
  utilization {
    if {![regexp -line {^(?:INFO|PASS|FAIL) utilization +([0-9.]+)% of the core with macros} $text -> share]} {
      unmeasured $key $limit "no utilization line in $log"
    }
    verdict $key [expr {abs($share - $utilization_target) <= $utilization_tolerance}] [format %.1f%% $share] \
      $limit "cells, taps and macros over the core, from $log"
  }
  channels {
    if {![regexp -line {^(?:PASS|FAIL) channels +(\d+) channels, ([0-9.]+) to ([0-9.]+) um} $text -> count narrowest widest]} {
      unmeasured $key $limit "no channels line in $log"
    }
    if {$count != 14} {
      unmeasured $key $limit "$count channels found instead of 14 in $log"
    }
    verdict $key [expr {$widest <= $channel_limit}] [format "%.2f um" $widest] $limit \
      "widest of $count channels ($narrowest to $widest um), from $log"
  }
}
