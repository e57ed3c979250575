# Top-level session: shared platform views plus the slice abstract
source [file dirname [info script]]/../common/openroad.tcl

proc read_top_views {corners} {
  read_views $corners
  read_lef $::env(SLICE_LEF)
  if {[file exists $::env(SLICE_LIB_SLOW)]} {
    read_liberty $::env(SLICE_LIB_SLOW)
  } else {
    puts "setup: no Liberty view of hj_slice yet, so paths into and out of the slices are not timed"
  }
}
