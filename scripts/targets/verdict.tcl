# Verdict of one target: printed, and written to TARGET_DIR/KEY.txt for the summary

proc write_verdict {key verdict figure limit detail} {
  set directory [expr {[info exists ::env(TARGET_DIR)] ? $::env(TARGET_DIR) : "build/targets"}]
  file mkdir $directory
  set channel [open $directory/$key.txt w]
  puts $channel "key $key"
  puts $channel "verdict $verdict"
  puts $channel "figure $figure"
  puts $channel "limit $limit"
  puts $channel "detail $detail"
  close $channel
  puts [format "%-28s %-12s %-16s %s  %s" $key $figure $limit $verdict $detail]
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc verdict {key pass figure limit detail} {
  write_verdict $key [expr {$pass ? "PASS" : "FAIL"}] $figure $limit $detail
}

# A figure that can't be measured is a miss
proc unmeasured {key limit reason} {
  write_verdict $key FAIL none $limit "not measured: $reason"
}
