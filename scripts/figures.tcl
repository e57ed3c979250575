# Figures of one own-check session, kept for summary.txt as "name value"

set summary {}

proc fail {message} {
  puts "$::figure_tag: $message"
  puts "$::figure_tag: FAIL"
  exit 1
}

proc figure {name value} {
  lappend ::summary [list $name $value]
  puts [format "%s: %-32s %s" $::figure_tag $name $value]
}

proc write_summary {path} {
  set channel [open $path w]
  foreach line $::summary {
    puts $channel [join $line " "]
  }
  close $channel
}
