# Targets against signoff/pending: tclsh summary.tcl PENDING RESULT_DIR KEY...

lassign $argv pending directory
set keys [lrange $argv 2 end]

# Rows under other keys belong to the sign-off or to other checks
set rows {}
if {![file readable $pending]} {
  puts "targets: no pending list $pending"
  exit 1
}
set channel [open $pending]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\S+)\s+(.*)$} $line -> key reason] && $key in $keys} {
    dict set rows $key $reason
  }
}
close $channel

set problems 0
set lines {}
lappend lines [format "%-26s %-13s %-18s %-7s %s" target figure limit verdict "pending row"]
foreach key $keys {
  set result {verdict FAIL figure none limit ? detail "no result"}
  set file $directory/$key.txt
  if {[file readable $file]} {
    set channel [open $file]
    foreach line [split [string trim [read $channel]] "\n"] {
      regexp {^(\S+) ?(.*)$} $line -> name text
      dict set result $name $text
    }
    close $channel
  }
  # A miss needs its row, and a row of a target that passes is stale
  set verdict [dict get $result verdict]
  set listed [dict exists $rows $key]
  if {$verdict eq "PASS" && $listed} {
    set state "stale, the target passes"
    incr problems
  } elseif {$verdict ne "PASS" && !$listed} {
    set state "no row ([dict get $result detail])"
    incr problems
  } elseif {$listed} {
    set state listed
  } else {
    set state -
  }
  lappend lines [format "%-26s %-13s %-18s %-7s %s" $key [dict get $result figure] [dict get $result limit] \
    $verdict $state]
}
puts [join $lines "\n"]
if {$problems} {
  puts "targets: FAIL, $problems targets and rows of $pending disagree"
  exit 1
}
puts "targets: PASS, every missed target is listed in $pending"
